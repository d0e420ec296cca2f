# Rules for the built tree and the buffered nets; each miss stops the stage

# every register and SRAM clock pin (named CLK or *_CLK) reaches a clock port through tree
# cells, gates and muxes, and each port drives no more pins than a leaf cluster
set clock_ports [lmap name $::env(CLOCK_PORT) {$block findBTerm $name}]
set sinks 0
set unreached {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unreached [$iterm getName]
      continue
    }
    incr sinks
    set depth 0
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [incr depth] > 30} break
      set inputs [lmap term [[$driver getInst] getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set term
      }]
      set clock_inputs [lmap term $inputs {
        if {[[$term getMTerm] getName] ne "CLK"} continue
        set term
      }]
      set input [lindex [concat $clock_inputs $inputs] 0]
      if {$input eq ""} break
      set net [$input getNet]
    }
    if {![llength [lmap port $clock_ports {
      if {[lsearch -exact [$net getBTerms] $port] < 0} continue
      set port
    }]]} {
      lappend unreached [$iterm getName]
    }
  }
}
if {[llength $unreached]} {
  error "[llength $unreached] clock pins do not reach $::env(CLOCK_PORT): [lrange $unreached 0 9]"
}
foreach clock_port $clock_ports {
  set port_loads [llength [[$clock_port getNet] getITerms]]
  if {$port_loads > $::env(CTS_CLUSTER_SIZE)} {
    error "[$clock_port getName] drives $port_loads pins: no tree was built"
  }
}

# fanout within the Liberty limit on every signal net, the test controls and reset included
set report [open $::env(REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]]_fanout.rpt w]
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set bterm
  }]]
  if {$loads > $::env(MAX_FANOUT)} {
    lappend over "[$net getName] ($loads)"
  }
}
puts $report "$sinks clock pins on the trees of $::env(CLOCK_PORT)"
foreach port $::env(BUFFERED_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  puts $report "port $port drives $loads pins"
  if {$loads > $::env(MAX_FANOUT)} {
    lappend over "$port ($loads)"
  }
}
puts $report "nets over the fanout limit of $::env(MAX_FANOUT): [llength $over]"
close $report
if {[llength $over]} {
  error "[llength $over] nets over the fanout limit of $::env(MAX_FANOUT): [lrange $over 0 9]"
}

# a buffer or delay cell alone at each signal port but the clocks and unread inputs, as sign-off
# asks; an antenna diode that the router put on the port's wire does not count
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || $bterm in $clock_ports} continue
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} continue
  set iterms [lmap iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} continue
    set iterm
  }]
  if {[llength $iterms] != 1 || ![regexp {buf|dly} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered]} {
  error "[llength $unbuffered] ports have no buffer of their own: [lrange $unbuffered 0 9]"
}
