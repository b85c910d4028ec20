# ============================================================================
# handoff_views.tcl : hand-off views of a routed level, one session
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set level  $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
file mkdir $out

# Libraries
# The top's lists carry the partition views that it was built on. The
# partition's own hand-off view of the same corner takes their place.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if { ![string match awb_stats* [file tail $lib]] } {
    read_liberty $lib
  }
}
if { [env_var_exists_and_non_empty HANDOFF_PARTITION_LIB] } {
  read_liberty $::env(HANDOFF_PARTITION_LIB)
}

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# Sign-off parasitics
# A file of another layout stops the session. Dummy clock loads and unread
# ports drive nets without loads, which carry no parasitics.
proc read_signoff_parasitics { spef } {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set unannotated {}
  foreach line $annotation {
    if { [regexp {^  (\S+)} $line -> load] } {
      lappend unannotated $load
    } elseif { [regexp {^ (\S+)} $line -> driver] } {
      set pin [sta::get_port_pin_error pin $driver]
      if { [llength [get_fanout -from $pin -flat -levels 1 -pin_levels 1]] > 1 } {
        lappend unannotated $driver
      }
    }
  }
  if { [llength $unannotated] } {
    error "[llength $unannotated] pins have no parasitics in $spef, first [lindex $unannotated 0]"
  }
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The port delays refer to the register nearest the mean clock arrival,
# which is measured on the extracted tree of this session's corner.
if { [env_var_exists_and_non_empty HANDOFF_MODE] } {
  read_signoff_parasitics $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp -digits 4 $out/${level}_$::env(HANDOFF_MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The SDC's driving cells would enter every arc of the view, the clock
# port's most of all, so they are skipped while it is read. The SoC's own
# drivers then count once.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# The SDC is read before the parasitics. Read after them, its output loads
# stay in the reduced nets, and the model counts them again on top of its
# own load axis (28 ps more clock-to-output at SS).
read_signoff_parasitics $::env(HANDOFF_SPEF)

# A clock generated inside the level has no port to carry its arcs, so the
# model would leave its interface untimed. It is deleted here, and its
# registers are timed from the master clock's port through the gate
# (cfg_clk rises with every second rising edge of clk).
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    delete_generated_clock $clock
  }
}

set label $::env(HANDOFF_LABEL)
write_timing_model -library_name ${level}_$label -cell_name $level $out/${level}_$label.lib

if { $corner ne "slow" } {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The tool's abstract blocks every layer that the level occupies and gives
# the supplies their top layer alone. Blockages above the top signal layer
# are dropped, and the supply straps there join the supply pins, so that the
# SoC sees every shape that it could short on those layers.
set abstract $out/${level}_full.lef
write_abstract_lef -bloat_occupied_layers $abstract

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Supply straps above the top signal layer
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level } {
        continue
      }
      set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr { $value / $microns }]
      }]
      dict lappend straps [list [$net getName] [[$box getTechLayer] getName]] $rect
    }
  }
}

set source [open $abstract]
set target [open $out/$level.lef w]
set pin ""
set in_port 0
set in_obs 0
set keep 1
foreach line [split [string trimright [read $source] \n] \n] {
  if { [regexp {^  PIN (\S+)} $line -> pin] } {
    set port_layers {}
  } elseif { [regexp {^    PORT} $line] } {
    set in_port 1
  } elseif { [regexp {^      LAYER (\S+)} $line -> name] && $in_port } {
    lappend port_layers $name
  } elseif { [regexp {^    END} $line] && $in_port } {
    set in_port 0
    dict for {key rects} $straps {
      lassign $key net name
      if { $net ne $pin || $name in $port_layers } {
        continue
      }
      puts $target "      LAYER $name ;"
      foreach rect $rects {
        puts $target "        RECT  [join $rect { }] ;"
      }
    }
  } elseif { [regexp {^  OBS} $line] } {
    set in_obs 1
  } elseif { [regexp {^  END} $line] && $in_obs } {
    set in_obs 0
    set keep 1
  } elseif { [regexp {^    LAYER (\S+)} $line -> name] && $in_obs } {
    set layer [$tech findLayer $name]
    if { [$layer getType] eq "CUT" } {
      set layer [$layer getUpperLayer]
    }
    set keep [expr { [$layer getRoutingLevel] <= $top_level }]
  }
  if { $keep } {
    puts $target $line
  }
}
close $source
close $target
file delete $abstract

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_verilog -remove_cells [find_physical_only_masters] $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v
