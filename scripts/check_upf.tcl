set faults {}

proc cannot_run {message} {
  puts "UPF cannot run: $message"
  exit 2
}

proc miss {message} {
  global faults
  lappend faults $message
}

# An instance belongs to the domain of its longest matching element.
proc domain_of {name} {
  global elements top_domain
  set found $top_domain
  set length 0
  foreach {element domain} $elements {
    if {($name eq $element || [string match "$element/*" $name]) && [string length $element] > $length} {
      set found $domain
      set length [string length $element]
    }
  }
  return $found
}

# Domains on one switched supply, such as the tiles of the ring, exchange
# signals without clamps. OpenROAD reads no supply commands, so they are
# named by the glob in SWITCHED_TOGETHER.
proc same_supply {first second} {
  if {![info exists ::env(SWITCHED_TOGETHER)] || $::env(SWITCHED_TOGETHER) eq ""} {
    return 0
  }
  set pattern $::env(SWITCHED_TOGETHER)
  return [expr {[string match $pattern [$first getName]] && [string match $pattern [$second getName]]}]
}

# The net that a net is buffered from: placement and repair buffer the
# isolation signal, so a clamp's enable pin may sit behind buffers.
proc buffered_from {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# CLAMP FUNCTION
# Output of a clamp with its enable pin at level and every other input at
# data, from the Liberty function of the cell.
proc clamp_output {master enable level data} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $pin
    } else {
      set value($pin) [expr {$pin eq $enable ? $level : $data}]
    }
  }
  set function [[[sta::find_liberty_cell [$master getName]] find_liberty_port $output] function]
  regsub -all {\w+} [string map {* & + |} $function] {$value(&)} function
  return [expr [subst $function]]
}

# INPUTS
foreach name {UPF DESIGN NETLIST FLOW_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
set design $::env(DESIGN)
set level [regsub {^ivh_} $design {}]
foreach file [list $::env(UPF) {*}$::env(NETLIST) rtl/ivh_iso_and.sv] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}
set handle [open rtl/ivh_iso_and.sv]
set wrapper [read $handle]
close $handle
if {![regexp {\m(\w+_ASAP7_75t_\w+)\s+u_and\M} $wrapper -> clamp_cell]} {
  cannot_run "no kit cell found in rtl/ivh_iso_and.sv"
}

# KIT AND NETLIST
# The tile is linked from its netlist as a module of the top, unless its LEF
# and Liberty views are given as MACRO_LEFS and MACRO_LIBS_SS.
if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
  }
  source $::env(FLOW_DIR)/platform.tcl
  foreach netlist $::env(NETLIST) {
    read_verilog $netlist
  }
  if {[llength $::env(NETLIST)] > 1} {
    link_design -hier $design
  } else {
    link_design $design
  }
} message]} {
  cannot_run "link of $design failed: $message"
}
set block [ord::get_db_block]

# POWER INTENT
# read_upf only records the commands, so every warning or error it prints is
# a miss.
set upf_log ""
if {[catch {tee -variable upf_log [list read_upf -file $::env(UPF)]} message]} {
  miss "read_upf stopped: $message"
}
foreach line [split $upf_log \n] {
  if {[regexp {\[(WARNING|ERROR)} $line]} {
    miss "read_upf: $line"
  }
}

if {[catch {
  # DOMAINS
  set top_domain ""
  set elements {}
  foreach domain [$block getPowerDomains] {
    foreach element [$domain getElements] {
      if {$element eq "."} {
        if {$top_domain ne ""} {
          miss "[$domain getName] and [$top_domain getName] both hold the top"
        }
        set top_domain $domain
      } elseif {[$block findModInst $element] eq "NULL" && [$block findInst $element] eq "NULL"} {
        miss "[$domain getName] element $element matches no instance"
      } else {
        lappend elements $element $domain
      }
    }
  }
  if {$top_domain eq ""} {
    miss "no domain holds the top"
  }

  # STRATEGIES
  set strategies {}
  foreach domain [$block getPowerDomains] {
    foreach isolation [$domain getIsolations] {
      set name [$isolation getName]
      if {[$isolation getAppliesTo] ni {outputs both}} {
        miss "$name applies to [$isolation getAppliesTo], the clamps are on outputs"
        continue
      }
      if {[$isolation getLocation] ne "parent"} {
        miss "$name is located in [$isolation getLocation], the clamps are in the parent"
        continue
      }
      set signal [$block findNet [$isolation getIsolationSignal]]
      if {$signal eq "NULL"} {
        miss "$name isolation signal [$isolation getIsolationSignal] is no net"
        continue
      }
      set cells {}
      foreach master [$isolation getIsolationCells] {
        lappend cells [$master getName]
      }
      if {[dict exists $strategies $domain]} {
        miss "$name is a second strategy of [$domain getName], which this check does not read"
        continue
      }
      dict set strategies $domain [list $name $signal $cells [$isolation getIsolationSense] [$isolation getClampValue]]
    }
  }

  # CROSSINGS
  # Every net driven in an isolated domain and read in another must reach a
  # cell of the strategy whose enable pin is on the isolation signal.
  set covered [dict create]
  foreach net [$block getNets] {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [domain_of [[$iterm getInst] getName]]
      }
    }
    if {$source eq "" || ![dict exists $strategies $source]} {
      continue
    }
    lassign [dict get $strategies $source] name signal cells sense clamp_value
    set active [expr {$sense eq "high"}]
    foreach bterm [$net getBTerms] {
      miss "port [$bterm getName] is read straight from [$source getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set sink [domain_of [$inst getName]]
      if {![$iterm isInputSignal] || $sink eq $source || [same_supply $source $sink]} {
        continue
      }
      set master [$inst getMaster]
      set enable ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [buffered_from [$pin getNet]] eq $signal} {
          set enable [[$pin getMTerm] getName]
        }
      }
      if {[$master getName] ni $cells || $enable eq ""} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] reads [$source getName] without a $name cell"
      } elseif {[clamp_output $master $enable $active 0] != $clamp_value
                || [clamp_output $master $enable $active 1] != $clamp_value
                || [clamp_output $master $enable [expr {!$active}] 1] != 1} {
        miss "[$inst getName] does not clamp to $clamp_value with [$signal getName] $sense"
      } else {
        dict set covered [$inst getName] 1
      }
    }
  }

  # RTL CLAMPS
  # The kit cell of each ivh_iso_and wrapper, by its instance name, since
  # repair may have resized it.
  set rtl_clamps 0
  foreach inst [$block getInsts] {
    if {[string match *u_and [$inst getName]] && [domain_of [$inst getName]] eq $top_domain} {
      incr rtl_clamps
    }
  }
  if {$rtl_clamps != [dict size $covered]} {
    miss "$rtl_clamps $clamp_cell clamps in the netlist, [dict size $covered] covered by the strategies"
  }
} message]} {
  cannot_run "check stopped: $message"
}

# RESULT
set domains [llength [$block getPowerDomains]]
foreach fault [lrange $faults 0 19] {
  puts "UPF miss: $fault"
}
if {[llength $faults] > 20} {
  puts "UPF miss: [expr {[llength $faults] - 20}] more"
}
puts "FIGURE upf_${level}_domains $domains"
puts "FIGURE upf_${level}_clamps_rtl $rtl_clamps"
puts "FIGURE upf_${level}_clamps_covered [dict size $covered]"
puts "FIGURE upf_${level}_faults [llength $faults]"
puts "UPF $level: $domains domain[expr {$domains == 1 ? "" : "s"}], [dict size $covered] clamps"
exit [expr {[llength $faults] > 0}]
