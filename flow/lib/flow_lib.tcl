# LIBRARY
foreach part {scan pins macros power clock} {
  source [file join [file dirname [info script]] $part.tcl]
}
