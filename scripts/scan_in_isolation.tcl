# ============================================================================
# scan_in_isolation.tcl : scan inputs read only through scan flops in shift
# ============================================================================

# The functional modes (func, mbist) hold scan_en low by case analysis and
# cut two kinds of path that only shift uses:
#   - every path into a partition's scan_in pins;
#   - the setup check of every scan flop's SI pin, which the kit's scan
#     flops carry without an SE condition.
# Both hold when every scan flop's SE pin is driven from scan_en through
# buffers and an even number of inverters, so that SE is low whenever
# scan_en is and the flop passes D; for a partition, each scan_in port must
# also reach only SI pins of such flops. SDFH passes D when SE is low.
# make scan-in-isolation runs it on the routed partition and the routed top
# (SCAN_DB, and SCAN_PORTS=1 for the partition's scan_in ports).
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Source of a pin through repeaters, with the inversions counted
proc source_of { iterm } {
  set inversions 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 4096 } { incr depth } {
    if { $net eq "NULL" } {
      return [list NULL $inversions]
    }
    if { [llength [$net getBTerms]] > 0 } {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" || ![is_repeater $driver] } {
      return [list [expr { $driver eq "NULL" ? "NULL" : [$driver getName] }] $inversions]
    }
    if { [string match INV* [[$driver getMaster] getName]] } {
      incr inversions
    }
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return [list NULL $inversions]
}

set ports 0
set loads 0
set check_ports [expr { [info exists ::env(SCAN_PORTS)] && $::env(SCAN_PORTS) }]
foreach bterm [$block getBTerms] {
  if { !$check_ports || ![string match scan_in* [$bterm getName]] } {
    continue
  }
  incr ports
  set frontier [list [$bterm getNet]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_repeater $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
          continue
        }
        incr loads
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { ![string match SDF* $master] || $pin ne "SI" } {
          fail "[$bterm getName] reaches [$inst getName]/$pin ($master)"
          continue
        }
        lassign [source_of [$inst findITerm SE]] source inversions
        if { $source ne "scan_en" || $inversions % 2 != 0 } {
          fail "[$inst getName]/SE comes from $source with $inversions inversions, not from scan_en"
        }
      }
    }
    set frontier $next
  }
}

# Every scan flop of the database
set flops 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  incr flops
  lassign [source_of [$inst findITerm SE]] source inversions
  if { $source ne "scan_en" || $inversions % 2 != 0 } {
    fail "[$inst getName]/SE comes from $source with $inversions inversions, not from scan_en"
  }
}

if { $flops == 0 } {
  fail "no scan flop in [$block getName]"
}
if { [info exists ::env(SCAN_PORTS)] && $::env(SCAN_PORTS) && $ports == 0 } {
  fail "no scan_in port in [$block getName]"
}
puts [format "scan_in_isolation: %s, %d scan flops checked, %d scan_in ports, %d loads, %d failures" \
  [$block getName] $flops $ports $loads $failures]
if { $failures > 0 } {
  exit 1
}
puts "PASS"
