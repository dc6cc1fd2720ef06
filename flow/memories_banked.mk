# banked memories: 21 macros of the 7-series, each 256-word table in 128x64 banks
MEMORY_MASTERS := fakeram7_64x28 fakeram7_256x32 fakeram7_128x64
MEMORY_COUNTS := fakeram7_64x28=6 fakeram7_256x32=3 fakeram7_128x64=12
MEMORY_DESIGN := design_banked.json
MEMORY_MODELS := tb/macros/fakeram7_64x28.sv tb/macros/fakeram7_256x32.sv tests/macros/fakeram7_128x64.sv
MEMORY_MACRO_SCRIPT := macros_banked.tcl
MEMORY_SETTINGS := flow/memories_banked.tcl
