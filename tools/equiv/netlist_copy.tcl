# ==============================================================================
# netlist_copy.tcl  Netlist copy without scan outputs or physical cells
# ==============================================================================

# tclsh netlist_copy.tcl SOURCE.v COPY.v TOP [PORT ..]

lassign $argv source copy top
set ports [lrange $argv 3 end]

set file [open $source r]
set text [read $file]
close $file

# ------------------------------------------------------------------------------
# Top module
# ------------------------------------------------------------------------------

if {![regexp -indices "(?:^|\n)\\s*module\\s+$top\\s*\\(" $text header]} {
  puts stderr "netlist_copy: no module $top in $source"
  exit 1
}
set body_start [lindex $header 1]
set body_end [string first "endmodule" $text $body_start]
if {$body_end < 0} {
  puts stderr "netlist_copy: module $top in $source has no end"
  exit 1
}
set before [string range $text 0 $body_start]
set body   [string range $text [expr {$body_start + 1}] [expr {$body_end - 1}]]
set after  [string range $text $body_end end]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set list_end [string first ")" $body]
set names {}
foreach name [split [string range $body 0 [expr {$list_end - 1}]] ","] {
  lappend names [string trim $name]
}
set body [string range $body $list_end end]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "netlist_copy: $top has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]

  # The port's nets stay as a wire. A netlist that already declares that
  # wire only loses the output line.
  set range {(\[[^\]]*\]\s*)?}
  set output_line "\n\\s*output\\s*$range$port\\s*;"
  if {[regexp "\n\\s*wire\\s*$range$port\\s*;" $body]} {
    set count [regsub $output_line $body "" body]
  } else {
    set count [regsub $output_line $body "\n  wire \\1$port;" body]
  }
  if {$count != 1} {
    puts stderr "netlist_copy: no single output declaration of $port in $top"
    exit 1
  }
}
set body "[join $names ",\n    "]$body"

# ------------------------------------------------------------------------------
# Cells without pins
# ------------------------------------------------------------------------------

# Tap and filler cells are written without connections and have no function
set dropped [regsub -all -line {^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n} $body "" body]

set file [open $copy w]
puts -nonewline $file "$before$body$after"
close $file
puts "netlist_copy: $top copied, [llength $ports] ports and $dropped cells without pins left out"
