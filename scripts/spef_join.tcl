# ==============================================================================
# spef_join.tcl  Nets across a lane's edge in one SPEF
# ==============================================================================
# A net that crosses a lane's edge has its top part in the top's SPEF and its
# lane part in the lane's, each ending at the lane's pin. The timer annotates
# neither part of such a net, so it would be timed without its wire. Each of
# these nets is joined here into one under the top's name, and the lanes are
# read from a copy of their SPEF without them. join_boundary_nets reads the
# globals spef, lane_spef, joined_spef, inner_spef and lanes.

proc spef_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# Node of a lane's net, named from the top. The lane's own port becomes the
# joint, and its inner nodes move above an offset, clear of the top's nodes.
proc lane_node {node instance port net target offset} {
  global lane_map
  set colon [string last : $node]
  if {$colon < 0} {
    return [expr {$node eq $port ? "$target:$offset" : "$instance:$node"}]
  }
  set head [string range $node 0 $colon-1]
  set tail [string range $node $colon+1 end]
  set name [expr {[dict exists $lane_map $head] ? [dict get $lane_map $head] : $head}]
  if {[string is digit -strict $tail] && $head eq $net} {
    return "$target:[expr {$offset + $tail}]"
  }
  return "$instance/$name:$tail"
}

# Connections, capacitances and resistances of a lane's port net, renamed
proc lane_part {block instance target offset} {
  global lane_map
  lassign [split [lindex $block 0]] - net total
  set port [lindex [split [lsearch -inline -glob $block "\\*P *"]] 1]
  set part [dict create conn {} cap {} res {} total $total]
  set section ""
  foreach line [lrange $block 1 end] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      *CONN - *CAP - *RES {
        set section [string tolower [string range [lindex $fields 0] 1 end]]
        continue
      }
      *P - *END - "" {
        continue
      }
    }
    if {$section eq "conn"} {
      lset fields 1 [lane_node [lindex $fields 1] $instance $port $net $target $offset]
      dict lappend part conn [join $fields]
    } else {
      set nodes [lmap node [lrange $fields 1 end-1] {lane_node $node $instance $port $net $target $offset}]
      dict lappend part $section [concat $nodes [lindex $fields end]]
    }
  }
  return $part
}

proc write_net {channel name total conn cap res} {
  puts $channel "*D_NET $name $total\n*CONN\n[join $conn \n]\n*CAP"
  set index 0
  foreach entry $cap {
    puts $channel "[incr index] [join $entry]"
  }
  puts $channel *RES
  set index 0
  foreach entry $res {
    puts $channel "[incr index] [join $entry]"
  }
  puts $channel "*END\n"
}

proc join_boundary_nets {} {
  global spef lane_spef joined_spef inner_spef lanes lane_map

  # Lane: nets on a port are set aside, the rest are copied
  set lane_map [dict create]
  set port_nets [dict create]
  set inner [open $inner_spef w]
  set block {}
  foreach line [spef_lines $lane_spef] {
    if {[llength $block] || [string match "\\*D_NET *" $line]} {
      lappend block $line
      if {[string match "\\*END*" $line]} {
        set port_line [lsearch -inline -glob $block "\\*P *"]
        if {$port_line eq ""} {
          puts $inner [join $block \n]
        } else {
          dict set port_nets [lindex [split $port_line] 1] $block
        }
        set block {}
      }
      continue
    }
    if {[string match "\\*DESIGN *" $line]} {
      set lane_design [string trim [lindex $line 1] \"]
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set lane_map $index $name
    }
    puts $inner $line
  }
  close $inner

  # Top: each net on a lane's pin takes in that lane's part of the net
  set top_map [dict create]
  set joined [open $joined_spef w]
  set done [dict create]
  set block {}
  foreach line [spef_lines $spef] {
    if {[llength $block] || [string match "\\*D_NET *" $line]} {
      lappend block $line
      if {![string match "\\*END*" $line]} {
        continue
      }
      if {[lsearch -glob $block "\\*I * \\*D $lane_design"] < 0} {
        puts $joined [join $block \n]
        set block {}
        continue
      }
      lassign [split [lindex $block 0]] - net total
      set conn {}
      set cap {}
      set res {}
      set rename [dict create]
      set parts {}
      set section ""
      foreach line [lrange $block 1 end] {
        set fields [split [string trim $line]]
        switch -- [lindex $fields 0] {
          *CONN - *CAP - *RES {
            set section [string tolower [string range [lindex $fields 0] 1 end]]
            continue
          }
          *END - "" {
            continue
          }
        }
        if {$section eq "conn"} {
          if {[lindex $fields end] ne $lane_design} {
            lappend conn $line
            continue
          }
          set pin [lindex $fields 1]
          set colon [string last : $pin]
          set instance [dict get $top_map [string range $pin 0 $colon-1]]
          set port [string range $pin $colon+1 end]
          set offset [expr {1000000 * ([llength $parts] + 1)}]
          dict set rename $pin $net:$offset
          lappend parts [list $instance $port $offset]
        } else {
          set nodes [lmap node [lrange $fields 1 end-1] {
            expr {[dict exists $rename $node] ? [dict get $rename $node] : $node}
          }]
          lappend $section [concat $nodes [lindex $fields end]]
        }
      }
      foreach part $parts {
        lassign $part instance port offset
        if {![dict exists $port_nets $port]} {
          continue
        }
        set lane_part [lane_part [dict get $port_nets $port] $instance $net $offset]
        lappend conn {*}[dict get $lane_part conn]
        lappend cap {*}[dict get $lane_part cap]
        lappend res {*}[dict get $lane_part res]
        set total [expr {$total + [dict get $lane_part total]}]
        dict set done $instance $port 1
      }
      write_net $joined $net $total $conn $cap $res
      set block {}
      continue
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set top_map $index $name
    }
    puts $joined $line
  }

  # Lane port nets that the top leaves open keep their own wire
  foreach instance $lanes {
    dict for {port block} $port_nets {
      if {![dict exists $done $instance $port]} {
        set net [dict get $lane_map [lindex [split [lindex $block 0]] 1]]
        set lane_part [lane_part $block $instance $instance/$net 1000000]
        write_net $joined $instance/$net [dict get $lane_part total] \
          [dict get $lane_part conn] [dict get $lane_part cap] [dict get $lane_part res]
      }
    }
  }
  close $joined
}
