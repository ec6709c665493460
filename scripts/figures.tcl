# Figures of the project's own checks as a flat JSON object

# Numbers are written as they are and everything else as a string. A value of the form
# {object {KEY VALUE ...}} becomes a nested object.
proc json_value {value indent} {
  if {[llength $value] == 2 && [lindex $value 0] eq "object"} {
    if {[llength [lindex $value 1]] == 0} {
      return "\{\}"
    }
    set pad [string repeat " " [expr {$indent + 2}]]
    set items {}
    foreach {key inner} [lindex $value 1] {
      lappend items "$pad\"$key\": [json_value $inner [expr {$indent + 2}]]"
    }
    return "\{\n[join $items ",\n"]\n[string repeat " " $indent]\}"
  }
  if {[string is double -strict $value] && ![string is alpha $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $value]\""
}

proc write_figures {path pairs} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out [json_value [list object $pairs] 0]
  close $out
}

# Values of a flat object written by write_figures
proc read_figures {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set figures {}
  foreach {-> key value} [regexp -all -inline {"(\w+)": ("[^"]*"|[-+0-9.eE]+)} $text] {
    dict set figures $key [string trim $value \"]
  }
  return $figures
}
