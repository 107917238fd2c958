#==============================================================
# splice.tcl  Generated tables into a document
#==============================================================
# Each fragment NAME.rst replaces the lines between the comments
# ".. begin NAME" and ".. end NAME" of the document.
if {[llength $argv] < 2} {
  puts stderr "usage: tclsh splice.tcl DOCUMENT FRAGMENT..."
  exit 1
}
set document [lindex $argv 0]

proc read_lines {path} {
  if {![file exists $path]} {
    puts stderr "splice: $path not found"
    exit 1
  }
  set channel [open $path r]
  set text [read -nonewline $channel]
  close $channel
  return [split $text \n]
}

set lines [read_lines $document]
foreach fragment [lrange $argv 1 end] {
  set name  [file rootname [file tail $fragment]]
  set begin [lsearch -exact $lines ".. begin $name"]
  set end   [lsearch -exact $lines ".. end $name"]
  if {$begin < 0 || $end < $begin} {
    puts stderr "splice: $document has no block $name"
    exit 1
  }
  set lines [concat [lrange $lines 0 $begin] [list ""] [read_lines $fragment] [list ""] [lrange $lines $end end]]
}

set channel [open $document w]
puts $channel [join $lines \n]
close $channel
