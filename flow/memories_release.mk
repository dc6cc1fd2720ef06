# release memories: 13 macros from the 7-series and the older 256-word families
MEMORY_MASTERS := fakeram7_64x28 fakeram7_256x32 fakeram_256x64 fakeram_256x128
MEMORY_COUNTS := fakeram7_64x28=6 fakeram7_256x32=3 fakeram_256x64=2 fakeram_256x128=2
MEMORY_DESIGN := design.json
MEMORY_MODELS := tb/macros/fakeram7_64x28.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv
MEMORY_MACRO_SCRIPT := macros.tcl
MEMORY_SETTINGS :=
