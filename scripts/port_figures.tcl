# PORT GROUPS
# The [[timing.port]] entries of a sign-off configuration and of the files it
# includes. A list must stand on one line.
proc toml_strings {value} {
  lmap item [regexp -all -inline {"[^"]*"} $value] { string trim $item \" }
}

proc port_entries {path} {
  if {![file readable $path]} { error "missing configuration $path" }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set entries {}
  set table ""
  set entry {}
  foreach line [concat $lines {{[end]}}] {
    set line [string trim [regsub {\s+#.*$} $line ""]]
    if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> name]} {
      if {$table eq "timing.port"} { lappend entries $entry }
      set table $name
      set entry {}
      continue
    }
    if {![regexp {^([A-Za-z_.]+)\s*=\s*(.*)$} $line -> key value]} continue
    if {$table eq "" && $key eq "include"} {
      foreach file [toml_strings $value] { lappend entries {*}[port_entries $file] }
    }
    if {$table ne "timing.port"} continue
    if {[string index $value 0] eq "\[" && [string index $value end] ne "\]"} {
      error "$path: a list over several lines is not read ($key)"
    }
    dict set entry $key [toml_strings $value]
    if {$key in {input_ns output_ns}} {
      dict set entry $key [string map {\[ "" \] "" , " "} $value]
    }
  }
  return $entries
}

# Entries that budget a port in the mode
proc mode_entries {path mode} {
  set found {}
  foreach entry [port_entries $path] {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    if {![dict exists $entry name]} continue
    if {![dict exists $entry input_ns] && ![dict exists $entry output_ns]} continue
    lappend found $entry
  }
  return $found
}

proc matches {patterns name} {
  regsub {\[[0-9]+\]$} $name "" base
  foreach pattern $patterns {
    if {[string match $pattern $name] || [string match $pattern $base]} { return 1 }
  }
  return 0
}

# FIGURE FILES
# One Tcl list a line
proc write_figures {path rows} {
  set channel [open $path w]
  foreach row $rows { puts $channel $row }
  close $channel
}

proc read_figures {path} {
  if {![file readable $path]} { error "missing figures $path" }
  set channel [open $path]
  set rows [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
  close $channel
  if {![llength $rows]} { error "no figures in $path" }
  return $rows
}
