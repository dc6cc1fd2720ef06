# the memory set of the build, read from the same NAME := value lines that make includes; a proc keeps its
# working variables out of the stage's own
proc memory_set_read {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set memory_set {}
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^([A-Z_]+)\s*:=\s*(.*?)\s*$} $line -> name value]} {
      error "memories: unread line in $path: $line"
    }
    dict set memory_set $name $value
  }
  foreach name {MEMORY_MASTERS MEMORY_COUNTS MEMORY_DESIGN MEMORY_MODELS MEMORY_MACRO_SCRIPT MEMORY_SETTINGS} {
    if {![dict exists $memory_set $name]} { error "memories: $path gives no $name" }
  }

  set counts {}
  foreach entry [dict get $memory_set MEMORY_COUNTS] {
    if {![regexp {^(\w+)=([1-9]\d*)$} $entry -> master count]} {
      error "memories: $path: count '$entry' is not MASTER=COUNT"
    }
    dict set counts $master $count
  }
  set masters [dict get $memory_set MEMORY_MASTERS]
  if {![llength $masters] || [lsort $masters] ne [lsort [dict keys $counts]]} {
    error "memories: $path counts [dict keys $counts] where the masters are $masters"
  }
  dict set memory_set counts $counts
  return $memory_set
}

if {![info exists ::env(MEMORY_SET)] || $::env(MEMORY_SET) eq ""} {
  error "memories: MEMORY_SET names no memory-set file"
}
set memory_set [memory_set_read $::env(MEMORY_SET)]
set memory_counts [dict get $memory_set counts]
