# Join of an ECO's added logic: shared state, queries and the join script's
# interface
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_touched [dict create]
set ::eco_bound [dict create]
set ::eco_tree [dict create]
set fanout_limit 8
set ::eco_log [open $::env(REPORTS_DIR)/eco_changes.txt w]

proc eco_note {text} {
  puts $::eco_log $text
  puts "eco: $text"
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_inst {name} {
  if {[string match *_p_odb__dbInst $name]} {
    return $name
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net on a pin of an existing instance, given by name or as an instance
proc eco_net_of {name pin} {
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# A register by its RTL name, whatever cell suffix synthesis gave it
proc eco_register {name} {
  if {![info exists ::eco_registers]} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> base]} {
        dict lappend ::eco_registers $base $inst
      }
    }
  }
  if {![dict exists $::eco_registers $name] || [llength [dict get $::eco_registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $::eco_registers $name] 0]
}

proc eco_register_q {name} {
  return [eco_net_of [eco_register $name] Q]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Join script interface: a port of the added logic reads an existing net.
# Unless -exact is given, each reading pin takes the nearest net of that
# net's buffer tree that has room under the fanout limit.
proc eco_bind {port net {mode tree}} {
  dict set ::eco_bound $port $net
  if {$mode eq "tree"} {
    dict set ::eco_tree $port 1
  }
}

# The existing loads of NET that compute function move to the added logic's
# output PORT. Scan data pins, reached directly or through hold buffers,
# stay on NET, since the scan path is not part of the change.
proc eco_redrive_loads {port net} {
  dict lappend ::eco_redrive $port [list loads $net]
}

# One existing input pin moves to the added logic's output PORT
proc eco_redrive_pin {port name pin} {
  dict lappend ::eco_redrive $port [list pin [eco_inst $name] $pin]
}

# The driver of NET moves to a new net that the added logic reads as INPUT,
# and the added logic's output PORT drives NET and all its loads
proc eco_redrive_driver {port input net} {
  set old [odb::dbNet_create [ord::get_db_block] "[$net getName]_eco_base"]
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    error "eco: [$net getName] has no driver"
  }
  $driver disconnect
  $driver connect $old
  eco_touch $old
  eco_touch $net
  eco_bind $input $old -exact
  dict lappend ::eco_redrive $port [list net $net]
  eco_note "driver [[$driver getInst] getName]/[[$driver getMTerm] getName] of [$net getName] moves to [$old getName], read as $input"
}
