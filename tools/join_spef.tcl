# tclsh tools/join_spef.tcl TOP_SPEF SHARD_SPEF SHARD_MASTER TOP_OUT SHARD_OUT
# Writes the SPEFs for flat timing of both levels. Each top net that reaches a shard pin takes the
# shard's port net under the copy's instance path, so that the whole net is one network from its
# driver to every load. The shard's SPEF is written without its port nets, for read_spef -path.
lassign $argv top_spef shard_spef shard_master top_out shard_out
if {[llength $argv] != 5} {
  puts stderr "usage: tclsh join_spef.tcl TOP_SPEF SHARD_SPEF SHARD_MASTER TOP_OUT SHARD_OUT"
  exit 1
}

proc words {line} {
  regexp -all -inline {\S+} $line
}

proc fail {message} {
  puts stderr "join_spef: $message"
  exit 1
}

# the shard's units must be the top's, since its values are copied as they stand
proc header_units {path} {
  set file [open $path]
  set units {}
  while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*(T_UNIT|C_UNIT|R_UNIT|L_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s+(.*)$} $line -> key value]} {
      dict set units $key [string trim $value]
    }
  }
  close $file
  return $units
}
set top_units [header_units $top_spef]
set shard_units [header_units $shard_spef]
if {$top_units ne $shard_units || [dict get $top_units DIVIDER] ne "/" || [dict get $top_units DELIMITER] ne ":"} {
  fail "units or delimiters differ: top {$top_units}, shard {$shard_units}"
}

# copies everything before the first net, and returns the name map
proc copy_header {in out} {
  set names {}
  set section header
  while {[gets $in line] >= 0} {
    puts $out $line
    if {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "map" && $line ne ""} {
      set section ports
    } elseif {$section eq "ports" && $line eq ""} {
      return $names
    }
  }
  fail "no net after the header"
}

proc read_net {in first} {
  set lines [list $first]
  while {[gets $in line] >= 0} {
    lappend lines $line
    if {$line eq "*END"} {
      return $lines
    }
  }
  fail "net [lindex [words $first] 1] has no *END"
}

# shard: port nets kept apart, every other net copied
set in [open $shard_spef]
set out [open $shard_out w]
set shard_names [copy_header $in $out]
set port_nets {}
while {[gets $in line] >= 0} {
  if {![string match {\*D_NET *} $line]} {
    puts $out $line
    continue
  }
  set net_lines [read_net $in $line]
  set ports [lsearch -all -inline -regexp $net_lines {^\*P\s}]
  if {[llength $ports] > 1} {
    fail "shard net [lindex [words $line] 1] reaches more than one port: $ports"
  }
  if {[llength $ports]} {
    dict set port_nets [lindex [words [lindex $ports 0]] 1] $net_lines
  } else {
    puts $out [join $net_lines \n]
  }
}
close $in
close $out
if {![dict size $port_nets]} {
  fail "no port net in $shard_spef"
}

# A shard node in the joined net: the port becomes the junction, the port net's own nodes are
# numbered from the junction up, and every other name goes under the copy's path.
proc shard_node {token copy} {
  dict with copy {}
  if {$token eq $port} {
    return $net:$offset
  }
  if {![regexp {^([^:]+):(.+)$} $token -> head tail]} {
    # another port of the same copy, reached by a coupling capacitance
    return $instance:$token
  }
  if {$head eq $own} {
    if {![string is digit -strict $tail] || $tail >= 100000} {
      fail "node $token of the port net $port out of range"
    }
    return $net:[expr {$offset + $tail}]
  }
  if {[dict exists $::shard_names $head]} {
    set head [dict get $::shard_names $head]
  }
  return $instance/$head:$tail
}

# top: every net with a shard pin is joined, every other line copied
set in [open $top_spef]
set out [open $top_out w]
set top_names [copy_header $in $out]
set joined_pins 0
set joined_nets 0
set used_ports {}
while {[gets $in line] >= 0} {
  if {![string match {\*D_NET *} $line]} {
    puts $out $line
    continue
  }
  set net_lines [read_net $in $line]
  if {[lsearch -glob $net_lines "*\\*D $shard_master"] < 0} {
    puts $out [join $net_lines \n]
    continue
  }

  # the top's part, with each shard pin taken out of the connections and given a node number
  lassign [words [lindex $net_lines 0]] -> net total
  set sections {conn {} cap {} res {}}
  set part ""
  set junctions {}
  foreach line [lrange $net_lines 1 end] {
    switch -- $line {
      *CONN {set part conn; continue}
      *CAP {set part cap; continue}
      *RES {set part res; continue}
      *END - "" {continue}
    }
    if {$part eq "conn" && [regexp {^\*I\s+(\S+):(\S+)\s+\S+\s+\*D\s+(\S+)} $line -> inst_token pin master] &&
        $master eq $shard_master} {
      if {![dict exists $port_nets $pin]} {
        fail "net $net reaches $inst_token:$pin, which has no port net in the shard's SPEF"
      }
      set instance [dict get $top_names $inst_token]
      set offset [expr {100000 * ([dict size $junctions] + 1)}]
      dict set junctions "$inst_token:$pin" [list $instance $pin $offset]
      continue
    }
    if {$part eq ""} {
      fail "net $net: line outside a section: $line"
    }
    dict lappend sections $part $line
  }

  set node_map {}
  dict for {token junction} $junctions {
    dict set node_map $token "$net:[lindex $junction 2]"
  }
  set rewritten {conn {} cap {} res {}}
  dict set rewritten conn [dict get $sections conn]
  foreach part {cap res} {
    foreach line [dict get $sections $part] {
      set fields [lrange [words $line] 1 end]
      set fields [lmap field $fields {
        if {[dict exists $node_map $field]} {
          dict get $node_map $field
        } elseif {[regexp {^[^:]+:([0-9]+)$} $field -> id] && $id >= 100000} {
          fail "net $net: node $field would meet the shard's node numbers"
        } else {
          set field
        }
      }]
      dict lappend rewritten $part $fields
    }
  }

  # each copy's port net under its instance path
  dict for {token junction} $junctions {
    lassign $junction instance port offset
    set shard_lines [dict get $port_nets $port]
    lassign [words [lindex $shard_lines 0]] -> own shard_total
    set copy [dict create net $net instance $instance port $port own $own offset $offset]
    set total [expr {$total + $shard_total}]
    set part ""
    foreach line [lrange $shard_lines 1 end] {
      switch -glob -- $line {
        {\*CONN} {set part conn; continue}
        {\*CAP} {set part cap; continue}
        {\*RES} {set part res; continue}
        {\*END} - "" {continue}
        {\*P *} {continue}
      }
      if {$part eq "conn"} {
        if {![regexp {^\*I\s+(\S+)(.*)$} $line -> node rest]} {
          fail "shard port net $port: unparsed connection $line"
        }
        dict lappend rewritten conn "*I [shard_node $node $copy]$rest"
      } else {
        set fields [lrange [words $line] 1 end]
        set nodes [lmap node [lrange $fields 0 end-1] {shard_node $node $copy}]
        lappend nodes [lindex $fields end]
        dict lappend rewritten $part $nodes
      }
    }
    dict lappend used_ports $port $instance
    incr joined_pins
  }
  incr joined_nets

  puts $out "*D_NET $net [format %g $total]"
  puts $out "*CONN"
  puts $out [join [dict get $rewritten conn] \n]
  foreach part {cap res} heading {*CAP *RES} {
    puts $out $heading
    set index 0
    foreach fields [dict get $rewritten $part] {
      puts $out "[incr index] [join $fields { }]"
    }
  }
  puts $out "*END"
}
close $in
close $out

set instances [lsort -unique [concat {*}[dict values $used_ports]]]
set unused {}
foreach port [dict keys $port_nets] {
  foreach instance $instances {
    if {![dict exists $used_ports $port] || $instance ni [dict get $used_ports $port]} {
      lappend unused $instance:$port
    }
  }
}
puts "join_spef: $joined_pins shard pins on $joined_nets top nets joined, [llength $instances] copies\
  ([join $instances { }]), [dict size $port_nets] port nets each; [llength $unused] copy pins without a top net\
  [lrange $unused 0 9]"
