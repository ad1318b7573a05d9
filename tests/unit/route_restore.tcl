# ===========================================================================
# route_restore.tcl   checkpoint restored after a route failure
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]

unit::test checkpoint_and_restore {
  unit::ensure_case minitile TT
  set clock_period 900
  read_sdc [unit::source_dir cases minitile func.sdc]
  unit::units config.tcl checksum.tcl edits.tcl dont_touch.tcl place.tcl route.tcl
  unit::need eco::route::checkpoint eco::route::restore eco::edits::apply
  set checkpoint [file join [unit::work] checkpoint.odb]
  set before [unit::snapshot]
  set before_wires [unit::wires]
  eco::route::checkpoint $checkpoint
  eco::edits::apply "resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_R -to XNOR2xp5_ASAP7_75t_SL"
  lassign [unit::location u_front/u_mix/u_c6] x y
  eco::edits::apply [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
    -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x + 1080}] $y]]
  odb::dbWire_destroy [[[unit::block] findNet clknet_0_clk] getWire]
  eco::route::restore $checkpoint
  unit::same_design $before [unit::snapshot] "design after the restore"
  unit::check {[unit::wires] eq $before_wires} "wires after the restore equal the checkpoint's"
}

# After the round's repair and one more buffer, the router is replaced by
# one that damages a wire and fails, which stands for a failure that
# dropping edits does not clear. The command must restore the design of
# the round's start.
unit::test forced_route_failure_restores_checkpoint {
  set result [unit::in_child [string map [list @CONFIG@ $case_dir/config.tcl] {
    unit::tool
    unit::need eco_load eco_repair eco_place_route eco_close eco::log::push eco::route::route
    eco_load -config @CONFIG@
    set before [unit::snapshot]
    set before_wires [unit::wires]
    eco_repair
    rename ::eco::route::route ::eco::route::real_route
    proc ::eco::route::route {nets args} {
      odb::dbWire_destroy [[[ord::get_db_block] findNet clknet_0_clk] getWire]
      error "ECO-0402: route failed (forced by the test)" {} ECO-0402
    }
    set code [catch {
      lassign [unit::location u_front/u_mix/u_c6] x y
      eco::log::push [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
        -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x + 1080}] $y]]
      eco_place_route
    } message]
    set after [unit::snapshot]
    set after_wires [unit::wires]
    catch {eco_close}
    list $code $message [unit::difference $before $after] [expr {$after_wires eq $before_wires}]
  }] 1500]
  lassign $result code message difference same_wires
  unit::check {$code != 0} "eco_place_route fails"
  unit::check {[string match "ECO-040*" $message]} "error code ECO-040x ([unit::one_line $message])"
  unit::equal $difference "" "difference of the design after the failed round"
  unit::check {$same_wires} "wires after the failed round equal the checkpoint's"
}
