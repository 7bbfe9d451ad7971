# Change description of a metal-only ECO, read into ::change
#
# The description is Tcl, run in a safe interpreter that knows three commands:
#   spare LABEL TYPE     claims the nearest free spare of kit cell sg13g2_TYPE_*,
#                        whose output then drives a net named LABEL
#   connect PIN NET      PIN leaves its net and joins NET
#   move FROM TO         output pins FROM and TO trade nets, so that the loads
#                        of FROM move to TO, whose own net must have none
# A pin is {cell INSTANCE PIN}, {register NAME PIN} for the flip-flop that
# keeps RTL register NAME, {spare LABEL PIN}, or {fanin PIN NET} for the one
# input pin in the fan-in of PIN that NET reaches, directly or through
# buffers, among the cells that drive PIN alone ({fanin PIN NET inverted}
# for NET through an odd number of inverters). A net is {net NAME}, {on PIN}
# for the net on a pin, or {output LABEL} for a spare's output. Names are
# written as in the RTL netlist, without the database's escapes. Every query
# is answered on the base database, before any edit.

proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc change_error {message} {
  error "$::change(file): $message"
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    change_error "no cell $name"
  }
  return $inst
}

# Yosys names a flip-flop after its register and its cell type, as in
# irq_status[1]$_DFF_PN0_
proc find_register {name} {
  set prefix "[db_name $name]\$_"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    change_error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    change_error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc liberty_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell eq "" ? "NULL" : $cell}]
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Polarity in which a net carries another: 0 if it is that net or hangs
# from it through buffers (such as repair's), 1 if through an odd number of
# inverters, and -1 if not at all
proc polarity {net target} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $target} {
      return $inverted
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [liberty_cell [$driver getInst]]
    if {$cell eq "NULL"} break
    if {[$cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![$cell is_buffer]} {
      break
    }
    set net [[cell_input [$driver getInst]] getNet]
  }
  return -1
}

# Loads of a net, antenna diodes aside
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Fan-in search, breadth first and nearest first, through the cells whose
# output reaches PIN alone. A pin found there can be rewired without
# changing any other register's next state.
proc fanin_pin {iterm net inverted} {
  set level [list $iterm]
  for {set depth 0} {$depth < $::env(ECO_FANIN_DEPTH)} {incr depth} {
    set found {}
    set next {}
    foreach input $level {
      set driven [$input getNet]
      set driver [net_driver $driven]
      if {$driver eq "NULL" || [is_sequential [$driver getInst]]} continue
      if {[load_count $driven] != 1} continue
      foreach other [[$driver getInst] getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        if {[polarity [$other getNet] $net] == $inverted} {
          lappend found $other
        } else {
          lappend next $other
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    if {[llength $found] > 1} {
      change_error "[llength $found] pins that [$net getName] reaches at one depth in the fan-in of [$iterm getName]"
    }
    set level $next
  }
  change_error "no pin that [$net getName] reaches within $::env(ECO_FANIN_DEPTH) cells of [$iterm getName] that drive it alone"
}

# A pin resolves to a dbITerm, or stays {spare LABEL PIN} until the spare
# is chosen
proc resolve_pin {query} {
  set query [lassign $query kind]
  switch -- $kind {
    cell {
      lassign $query name pin
      return [find_iterm [find_cell $name] $pin]
    }
    register {
      lassign $query name pin
      return [find_iterm [find_register $name] $pin]
    }
    spare {
      lassign $query label pin
      if {![dict exists $::change(spares) $label]} {
        change_error "spare $label is used before it is declared"
      }
      return [list spare $label $pin]
    }
    fanin {
      lassign $query pin net sense
      set iterm [resolve_pin $pin]
      set target [resolve_net $net]
      if {[llength $iterm] != 1 || [llength $target] != 1} {
        change_error "fanin takes pins and nets of the base design"
      }
      if {$sense ni {"" inverted}} {
        change_error "fanin takes inverted or nothing after its net, not $sense"
      }
      return [fanin_pin $iterm $target [expr {$sense eq "inverted"}]]
    }
  }
  change_error "unknown pin query $kind"
}

proc resolve_net {query} {
  set query [lassign $query kind]
  switch -- $kind {
    net {
      set net [[ord::get_db_block] findNet [db_name [lindex $query 0]]]
      if {$net eq "NULL"} {
        change_error "no net [lindex $query 0]"
      }
      return $net
    }
    on {
      set iterm [resolve_pin [lindex $query 0]]
      if {[llength $iterm] != 1 || [$iterm getNet] eq "NULL"} {
        change_error "no net on [lindex $query 0]"
      }
      return [$iterm getNet]
    }
    output {
      set label [lindex $query 0]
      if {![dict exists $::change(spares) $label]} {
        change_error "spare $label is used before it is declared"
      }
      return [list output $label]
    }
  }
  change_error "unknown net query $kind"
}

proc change_spare {label type} {
  if {[dict exists $::change(spares) $label]} {
    change_error "spare $label is declared twice"
  }
  dict set ::change(spares) $label $type
}

proc change_connect {pin net} {
  lappend ::change(edits) [list connect [resolve_pin $pin] [resolve_net $net]]
}

proc change_move {from to} {
  lappend ::change(edits) [list move [resolve_pin $from] [resolve_pin $to]]
}

proc read_change {file} {
  set ::change(file) $file
  set ::change(spares) {}
  set ::change(edits) {}
  set reader [interp create -safe]
  foreach command {spare connect move} {
    interp alias $reader $command {} change_$command
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set failed [catch {$reader eval $text} message]
  interp delete $reader
  if {$failed} {
    if {![string match "$file: *" $message]} {
      set message "$file: $message"
    }
    utl::error FLW 70 $message
  }
}
