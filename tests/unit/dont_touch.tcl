# ===========================================================================
# dont_touch.tcl      dont-touch nets, instances and Vt twins
# ===========================================================================

set case_dir [unit::load_case minitile TT]

# Clock nets are found from the mode's clocks.
set clock_period 900
read_sdc [unit::source_dir cases minitile func.sdc]

proc init_dont_touch {{extra ""}} {
  global case_dir
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl
  unit::need eco::config::read eco::dont_touch::init eco::dont_touch::net eco::dont_touch::inst
  set text [unit::read_text $case_dir/config.tcl]
  set text [string map [list "database routed.odb" "database $case_dir/routed.odb" \
    "netlist  routed.v" "netlist  $case_dir/routed.v" "-spef routed.spef" "-spef $case_dir/routed.spef"] $text]
  set file [unit::write_text [file join [unit::work] config.tcl] "$text\n$extra\n"]
  eco::dont_touch::init [eco::config::read $file]
}

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
unit::test clock_nets_are_dont_touch {
  init_dont_touch
  foreach net {clk clknet_0_clk clknet_1_0__leaf_clk} {
    unit::check {[eco::dont_touch::net $net] ne ""} "clock net $net is dont-touch"
  }
}

unit::test sram_pin_nets_are_dont_touch {
  init_dont_touch
  foreach net {addr[0] addr[7] tie_lo tie_hi} {
    unit::check {[eco::dont_touch::net $net] ne ""} "SRAM pin net $net is dont-touch"
  }
}

unit::test configured_nets_are_dont_touch {
  init_dont_touch "dont_touch -nets {u_front/u_mix/c1*}"
  unit::check {[eco::dont_touch::net u_front/u_mix/c12] ne ""} "configured net c12 is dont-touch"
  unit::equal [eco::dont_touch::net u_front/u_mix/c5] "" "reason for the free net c5"
}

unit::test ordinary_nets_are_free {
  init_dont_touch
  foreach net {u_front/u_mix/c5 u_front/ra[0] u_back/g[3] en_n} {
    unit::equal [eco::dont_touch::net $net] "" "reason for $net"
  }
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------
unit::test clock_cells_macros_and_marked_instances {
  init_dont_touch
  foreach inst {clkbuf_0_clk clkbuf_1_0__f_clk u_ram u_back/u_fp} {
    unit::check {[eco::dont_touch::inst $inst] ne ""} "instance $inst is dont-touch"
  }
  foreach inst {u_front/u_mix/u_c5 u_back/u_fan u_front/u_ab0} {
    unit::equal [eco::dont_touch::inst $inst] "" "reason for $inst"
  }
}

# ---------------------------------------------------------------------------
# Vt twins
# ---------------------------------------------------------------------------
unit::test twins_share_footprint_and_pins {
  init_dont_touch
  unit::need eco::dont_touch::twins
  set twins [eco::dont_touch::twins DFFHQNx1_ASAP7_75t_R]
  foreach master {DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL} {
    unit::check {$master in $twins} "$master is a twin of DFFHQNx1_ASAP7_75t_R ($twins)"
  }
  foreach master {DFFHQNx2_ASAP7_75t_R DFFHQNx2_ASAP7_75t_L} {
    unit::check {$master ni $twins} "$master is not a twin of DFFHQNx1_ASAP7_75t_R"
  }
  set twins [eco::dont_touch::twins BUFx2_ASAP7_75t_R]
  unit::check {"BUFx2_ASAP7_75t_SL" in $twins} "BUFx2_ASAP7_75t_SL is a twin of BUFx2_ASAP7_75t_R"
  unit::check {"BUFx4_ASAP7_75t_R" ni $twins} "BUFx4_ASAP7_75t_R is not a twin of BUFx2_ASAP7_75t_R"
}
