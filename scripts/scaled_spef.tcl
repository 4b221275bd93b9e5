# A copy of a SPEF with its capacitance unit scaled, as the sign-off extracts its corners
proc scaled_spef {source scale copy} {
  if {![file readable $source]} { error "missing parasitics $source" }
  set channel [open $source]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n\*C_UNIT\s+(\S+)\s+(\S+)} $text whole value unit]} { error "no C_UNIT in $source" }
  set scaled [expr {[string range $text {*}$value] * $scale}]
  set text [string replace $text {*}$whole "\n*C_UNIT $scaled [string range $text {*}$unit]"]
  set channel [open $copy w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
  return $copy
}
