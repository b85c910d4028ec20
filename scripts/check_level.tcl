# ============================================================================
# check_level.tcl : routed level against the project's own targets
# ============================================================================

set failures {}
set script_dir [file dirname [file normalize [info script]]]

proc fail { text } {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc pass { text } {
  puts "pass  $text"
}

proc note { text } {
  puts "      $text"
}

proc section { title body } {
  puts "\n# $title"
  if { [catch { uplevel #0 $body } message] } {
    fail "$title could not be computed: $message"
  }
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "$variable is not set"
  }
  if { ![file readable $::env($variable)] } {
    error "$variable: $::env($variable) not found"
  }
  return $::env($variable)
}

# ----------------------------------------------------------------------------
# Corner libraries and database
# ----------------------------------------------------------------------------
# One corner per session. The kit's corners share their cell names, so with
# two corners loaded every cell would link to one of them.
set corner ""
set library_error "CHECK_CORNER must be slow or fast"
if { [info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) in {slow fast} } {
  set corner $::env(CHECK_CORNER)
  suppress_message STA 1212
  if { [catch { foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library } } message] } {
    set library_error "$corner libraries: $message"
  } else {
    set library_error ""
  }
}

if { [catch { read_db [input_file CHECK_DB] } message] } {
  puts "FAIL  level database: $message"
  puts "check_level: 1 failures"
  exit 1
}
set block [ord::get_db_block]
set design [$block getName]
puts "check_level $design, corner [expr { $corner eq "" ? "none" : $corner }], $::env(CHECK_DB)"

proc open_block { path } {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

if { $design eq "awb_top" } {
  set partition_block ""
  if { [catch { set partition_block [open_block [input_file CHECK_PARTITION_DB]] } message] } {
    fail "partition database: $message"
  }
} else {
  set partition_block $block
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Fill and decap cells are CORE_SPACER and taps CORE_WELLTAP in the kit's
# LEF. Tie cells and lockup latches count as standard cells.
proc cell_class { master } {
  set type [$master getType]
  if { $type eq "BLOCK" } {
    return macro
  }
  if { $type eq "CORE_SPACER" } {
    return spacer
  }
  if { $type eq "CORE_WELLTAP" } {
    return tap
  }
  if { [string match CORE* $type] } {
    return standard
  }
  return other
}

proc cell_census { target } {
  set standard 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set scale [expr { double([$target getDbUnitsPerMicron]) }]
  foreach inst [$target getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] / $scale * [$master getHeight] / $scale }]
    switch [cell_class $master] {
      standard {
        incr standard
        if { [string match *_SL [$master getName]] } {
          incr slvt
        }
        set cell_area [expr { $cell_area + $area }]
      }
      tap {
        set cell_area [expr { $cell_area + $area }]
      }
      macro {
        if { [$master getName] ne "awb_stats" } {
          set macro_area [expr { $macro_area + $area }]
        }
      }
    }
  }
  return [list $standard $slvt $cell_area $macro_area]
}

# ============================================================================
# Utilization
# ============================================================================
# The outline was sized for 53% at the first synthesis. Timing repair, hold
# buffers, the clock tree and the scan port buffers then add cells inside a
# fixed outline, so the final figure may lie up to 4 points above 53% (about
# a quarter more standard-cell area). Below 52.5% the outline is larger than
# the cells need. Taps count, fill and decap cells do not.
set utilization_target 53.0
set utilization_low    52.5
set utilization_high   57.0

section "utilization" {
  if { $partition_block eq "" } {
    error "no partition database"
  }
  lassign [cell_census $partition_block] standard slvt cell_area macro_area
  set core [$partition_block getCoreArea]
  set scale [expr { double([$partition_block getDbUnitsPerMicron]) }]
  set core_area [expr { [$core dx] / $scale * [$core dy] / $scale }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set text [format "partition core %.1f%% used (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%, band %.1f to %.1f%%" \
              $utilization $cell_area $macro_area $core_area $utilization_target $utilization_low $utilization_high]
  if { $utilization < $utilization_low || $utilization > $utilization_high } {
    fail $text
  } else {
    pass $text
  }
}

# ============================================================================
# SLVT share
# ============================================================================
# Cells whose master ends in _SL over all standard cells, fill, decap and
# tap cells left out of both counts.
set slvt_limit 25.0

proc slvt_line { label slvt standard } {
  if { $standard == 0 } {
    fail "SLVT $label: no standard cells"
    return
  }
  set share [expr { 100.0 * $slvt / $standard }]
  set text [format "SLVT %s: %d of %d cells, %.1f%% (at most %.0f%%)" $label $slvt $standard $share $::slvt_limit]
  if { $share > $::slvt_limit } {
    fail $text
  } else {
    pass $text
  }
}

section "SLVT share" {
  lassign [cell_census $block] standard slvt
  slvt_line $design $slvt $standard
  if { $design eq "awb_top" } {
    if { $partition_block eq "" } {
      error "no partition database"
    }
    set copies 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "awb_stats" } {
        incr copies
      }
    }
    lassign [cell_census $partition_block] partition_standard partition_slvt
    slvt_line "awb_stats" $partition_slvt $partition_standard
    slvt_line "block, awb_stats x $copies" [expr { $slvt + $copies * $partition_slvt }] \
      [expr { $standard + $copies * $partition_standard }]
  }
}

# ============================================================================
# Scan chain balance
# ============================================================================
# Lengths count scan registers only. The lockup latches that the stitch adds
# at clock-branch and partition crossings are left out.
set balance_limit 2.0

# Stitch report lines: "register CHAIN INSTANCE BRANCH", "lockup CHAIN
# INSTANCE CLOCK_NET" and, at the top, "partition CHAIN INSTANCE PIN".
# Instance names keep their escapes, so lines are split by pattern, never
# read as Tcl lists.
proc read_stitch { path target } {
  set lengths [dict create]
  set feeds [dict create]
  set missing {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { ![regexp {^(\S+)\s+(\d+)\s+(\S+)\s*(\S*)} $line -> kind chain name detail] } {
      continue
    }
    switch $kind {
      register {
        dict incr lengths $chain
        set inst [$target findInst $name]
        if { $inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } {
          lappend missing $name
        }
      }
      partition {
        dict set feeds $chain [list $name $detail]
      }
    }
  }
  close $stream
  if { [llength $missing] > 0 } {
    error "[llength $missing] registers of $path are not scan flops of [$target getName], first [lindex $missing 0]"
  }
  return [list $lengths $feeds]
}

# Chain list from scripts/scan_chains.py: "chain C scan_in[C] scan_out[C]
# REGISTERS INVERSIONS LOCKUPS"
proc read_chain_list { path } {
  set lengths [dict create]
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)} $line -> chain registers] } {
      dict set lengths $chain $registers
    }
  }
  close $stream
  return $lengths
}

proc balance_line { label lengths count } {
  if { [dict size $lengths] != $count } {
    fail "$label: [dict size $lengths] chains, expected $count"
    return
  }
  set values [dict values $lengths]
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  if { $shortest == 0 } {
    fail "$label: an empty chain"
    return
  }
  set spread [expr { 100.0 * ($longest - $shortest) / $shortest }]
  set text [format "%s: %d chains of %d to %d registers, %.2f%% apart (at most %.0f%%)" \
              $label $count $shortest $longest $spread $::balance_limit]
  if { $spread > $::balance_limit } {
    foreach chain [dict keys $lengths] {
      if { [dict get $lengths $chain] == $shortest } {
        note "shortest: chain $chain"
      }
    }
    fail $text
  } else {
    pass $text
  }
}

proc compare_lists { label stitched listed } {
  set differ {}
  dict for {chain length} $stitched {
    if { ![dict exists $listed $chain] || [dict get $listed $chain] != $length } {
      lappend differ $chain
    }
  }
  if { [llength $differ] > 0 || [dict size $listed] != [dict size $stitched] } {
    fail "$label: the traced chain list and the stitch report differ on chains [lrange $differ 0 7]"
  } else {
    pass "$label: the traced chain list agrees with the stitch report"
  }
}

section "scan chain balance" {
  if { [info exists ::env(CHECK_SCAN_REPORT)] && $::env(CHECK_SCAN_REPORT) ne "" } {
    set scan_report $::env(CHECK_SCAN_REPORT)
  } else {
    set scan_report $::env(REPORTS_DIR)/scan_stitch.rpt
  }
  if { ![file readable $scan_report] } {
    error "stitch report $scan_report not found"
  }
  lassign [read_stitch $scan_report $block] segments feeds

  if { $design eq "awb_stats" } {
    set chains $segments
    balance_line "partition chains" $chains 8
  } else {
    # A top chain is its own segment followed by the partition chain that
    # the stitch connected it to.
    if { $partition_block eq "" } {
      error "no partition database"
    }
    lassign [read_stitch [input_file CHECK_PARTITION_SCAN_REPORT] $partition_block] inner
    set chains [dict create]
    dict for {chain length} $segments {
      if { ![dict exists $feeds $chain] } {
        error "top chain $chain feeds no partition chain"
      }
      lassign [dict get $feeds $chain] partition pin
      if { ![regexp {scan_in\[(\d+)\]} $pin -> index] || ![dict exists $inner $index] } {
        error "top chain $chain feeds $partition $pin, which is not a partition chain"
      }
      dict set chains $chain [expr { $length + [dict get $inner $index] }]
    }
    set values [dict values $segments]
    note "top segments of [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values] registers"
    balance_line "top chains, segment and partition chain" $chains 32
  }

  if { [info exists ::env(CHECK_CHAIN_LIST)] && $::env(CHECK_CHAIN_LIST) ne "" } {
    compare_lists "chain list" $chains [read_chain_list [input_file CHECK_CHAIN_LIST]]
  }
}

# ============================================================================
# Clock arrival at port registers
# ============================================================================
# Registers reached from an input or reaching an output through logic alone.
# Clock and static inputs stay out, as do the asynchronous resets of the
# top, which have no port budget.
# Bars in ps: the setup uncertainty for interfaces on the core clock, and
# 5% of the period for the test interfaces at 100 MHz (scan) and 50 MHz
# (TAP).
if { $design eq "awb_stats" } {
  set port_groups {
    pixel   {pix_*}              27
    config  {cfg_*}              27
    readout {hist_*}             27
    status  {stat_*}             27
    mbist   {bist_*}             27
    reset   {rst_n}              27
    scan    {scan_in* scan_out*} 500
  }
} else {
  set port_groups {
    pixel0  {pix0_*}             27
    pixel1  {pix1_*}             27
    pixel2  {pix2_*}             27
    pixel3  {pix3_*}             27
    gain0   {gain0_*}            27
    gain1   {gain1_*}            27
    gain2   {gain2_*}            27
    gain3   {gain3_*}            27
    axil    {s_axil_*}           27
    phase   {cfg_phase}          27
    mbist   {bist_*}             27
    tap     {tms tdi tdo}        1000
    scan    {scan_in* scan_out*} 500
  }
}

# Late arrival of the rising edge at a clock pin, less the ideal time of the
# clock edge that launched it. A path of cfg_clk starts at the gate output
# with the core tree already in its arrival, and one on an inverted branch
# (tdo) starts at the falling edge, so both read their whole insertion delay.
proc clock_latency_ps { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  set start [$path start_path]
  set source [get_full_name [$start pin]]
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      if { [get_full_name $clock_source] eq $source } {
        set edge_time [lindex [$clock waveform] [expr { [$start edge] eq "^" ? 0 : 1 }]]
        return [expr { 1e12 * ([$path arrival] - $edge_time) }]
      }
    }
  }
  error "no clock is defined at $source, where the clock path to [get_full_name $pin] starts"
}

section "clock arrival at port registers" {
  if { $library_error ne "" } {
    error $library_error
  }
  set spef [input_file CHECK_SPEF]
  if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" } {
    set sdc $::env(CHECK_SDC)
  } else {
    set sdc [file dirname $script_dir]/constraints/$design/func.sdc
  }
  if { ![file readable $sdc] } {
    error "constraints $sdc not found"
  }
  set stream [open $spef]
  set header [read $stream 400]
  close $stream
  if { ![regexp "\\*DESIGN \"$design\"" $header] } {
    error "[file tail $spef] is not a SPEF of $design"
  }
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  note [string map {"\n" " "} [string trim [sta::redirect_string_end]]]
  set ::clock_tree_built 1
  read_sdc $sdc
  sta::find_timing
  note "$corner corner, [file tail $spef], [file tail $sdc], late arrivals with derates"

  foreach {group patterns skew_limit} $port_groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if { [get_property $port direction] eq "input" } {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    if { [llength $inputs] + [llength $outputs] == 0 } {
      fail "skew $group: no port matches $patterns"
      continue
    }
    set ends {}
    if { [llength $inputs] > 0 } {
      set ends [concat $ends [get_fanout -from $inputs -endpoints_only -flat]]
    }
    if { [llength $outputs] > 0 } {
      set ends [concat $ends [get_fanin -to $outputs -startpoints_only -flat]]
    }

    # Registers of this level and clock pins of the partitions
    set registers [dict create]
    set partitions [dict create]
    foreach end $ends {
      if { [get_property $end is_port] } {
        continue
      }
      set inst [get_cells -of_objects $end]
      set clock_pins [get_pins -of_objects $inst -filter "is_clock"]
      if { [llength $clock_pins] == 0 } {
        continue
      }
      set clock_pin [lindex $clock_pins 0]
      if { [get_property $inst ref_name] eq "awb_stats" } {
        dict set partitions [get_full_name $inst] $clock_pin
      } else {
        dict set registers [get_full_name $inst] $clock_pin
      }
    }

    dict for {name clock_pin} $partitions {
      set latency [clock_latency_ps $clock_pin]
      if { $latency eq "" } {
        fail "skew $group: no clock reaches [get_full_name $clock_pin]"
      } else {
        note [format "%s: %s clock pin at %.1f ps, the partition's own insertion delay adds" \
                $group [get_full_name $clock_pin] $latency]
      }
    }
    if { [dict size $registers] == 0 } {
      if { [dict size $partitions] == 0 } {
        fail "skew $group: no register found behind $patterns"
      } else {
        pass "skew $group: no register at this level, the partition run judges it"
      }
      continue
    }

    set latencies {}
    set unclocked {}
    dict for {name clock_pin} $registers {
      set latency [clock_latency_ps $clock_pin]
      if { $latency eq "" } {
        lappend unclocked $name
      } else {
        lappend latencies [list $latency $name]
      }
    }
    if { [llength $unclocked] > 0 } {
      fail "skew $group: [llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
      continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_name
    lassign [lindex $latencies end] latest latest_name
    set spread [expr { $latest - $earliest }]
    set text [format "skew %s: %d registers, insertion %.1f to %.1f ps, spread %.1f ps (below %.0f ps)" \
                $group [llength $latencies] $earliest $latest $spread $skew_limit]
    if { $spread >= $skew_limit } {
      note "earliest $earliest_name, latest $latest_name"
      fail $text
    } else {
      pass $text
    }
  }
}

# ============================================================================
# Floorplan targets on the final database
# ============================================================================
# check_floorplan.tcl reads its own database and exits on a failure, so it
# runs in a session of its own with the same flow settings.
section "floorplan targets" {
  if { [info exists ::env(OPENROAD_EXE)] } {
    set openroad $::env(OPENROAD_EXE)
  } else {
    set openroad openroad
  }
  set status [catch { exec $openroad -exit -no_init -no_splash -threads 2 \
                        $script_dir/check_floorplan.tcl 2>@1 } output]
  set floorplan_failures 0
  foreach line [split $output "\n"] {
    if { [regexp {^FAIL  (.*)$} $line -> text] } {
      fail "floorplan: $text"
      incr floorplan_failures
    } elseif { [regexp {^(pass|      )} $line] } {
      puts $line
    }
  }
  if { ![regexp {check_floorplan \S+: (\d+) failures} $output -> count] \
         || $count != $floorplan_failures || ($count == 0 && $status != 0) } {
    set last [lsearch -inline -all -not -exact [split [string trim $output] "\n"] "child process exited abnormally"]
    fail "check_floorplan.tcl stopped on [file tail $::env(CHECK_DB)]: [lindex $last end]"
  } elseif { $count == 0 } {
    pass "floorplan targets hold on [file tail $::env(CHECK_DB)]"
  }
}

puts "\ncheck_level $design [expr { $corner eq "" ? "" : "$corner " }][llength $failures] failures"
if { [llength $failures] > 0 } {
  exit 1
}
