# ASAP7 views, corners and cell bans for our own stages, read after the database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(NUM_CORES)

# Liberty by corner
# The SRAM views are typical only and are read into both corners; the SDC derates them.
# The kit's fast SIMPLE RVT library lacks some arcs of the slow one (STA-1111),
# some cells have timing groups on output pins (STA-1212) and each SRAM library
# is named twice (STA-1140). These are facts of the kit and would bury the log.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
# A session loads the corners in KIT_CORNERS (slow, typical, fast). Timing
# repair loads one, because with several loaded the divided axil_clk takes
# the slow corner's latency up to its divider at the fast corner too.
set kit_corners {slow fast}
if {[info exists ::env(KIT_CORNERS)]} {
  set kit_corners $::env(KIT_CORNERS)
}
define_corners {*}$kit_corners
foreach corner $kit_corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Cell bans, the same list that synthesis used
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Wire parasitics for estimation
source $platform_dir/setRC.tcl

# Constraints
# Every stage reads the SDC through this and stops on any warning from it or
# from check_setup: an object that matches nothing, an input or output without
# a delay, an unclocked register or an unconstrained endpoint. The forwarded
# clock port axil_aclk carries a clock, not data, and is the one exception.
proc read_constraints {{sdc flow/amiens_rmu.sdc}} {
  utl::teeStringBegin
  read_sdc $sdc
  check_setup -verbose
  set text [utl::teeStringEnd]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set problems {}
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|\[WARNING|\[ERROR)} $line]} {
      set heading $line
      if {![regexp {missing set_output_delay|unconstrained endpoint} $line]} {
        lappend problems $line
      }
    } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> object]} {
      if {$object ni $clock_ports} {
        lappend problems "$heading $object"
      }
    } else {
      set heading ""
    }
  }
  if {[llength $problems]} {
    error "constraints: [llength $problems] problems, first: [lindex $problems 0]"
  }
}
