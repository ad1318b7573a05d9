# ===========================================================================
# route_rule_check.tcl   rule check of routed and spliced wires
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]

# Two buffers are pushed and routed. On the first route the splice is
# followed by a patch on the second buffer's new net at 10 nm from a
# neighbour's M2 wire (the rule asks 18 nm). The check of the spliced
# design must report it, the route must come back with markers on that
# net and its edit, and the round must then drop that buffer alone.
unit::test planted_spacing_fault_fails_the_route {
  set result [unit::in_child [string map [list @CONFIG@ $case_dir/config.tcl] {
    unit::tool
    unit::need eco_load eco_repair eco_place_route eco_close eco::log::push eco::log::surviving \
      eco::route::route eco::route::splice eco::route::check eco::route::def_routing
    eco_load -config @CONFIG@
    eco_repair
    set ::target u_front/u_mix/eco_1_2_n
    set ::planted {}
    set ::results {}

    rename ::eco::route::splice ::eco::route::real_splice
    proc ::eco::route::splice {def_file nets} {
      if {$::planted ne "" || $::target ni $nets} {
        return [::eco::route::real_splice $def_file $nets]
      }
      # The neighbour is the longest horizontal M2 segment of a held net
      # within 3 um of the target's first point. A routed net of another
      # edit would take that edit down with it.
      set records [::eco::route::def_routing $def_file *]
      regexp {\( (-?\d+) (-?\d+)} [dict get $records $::target] -> tx ty
      set best ""
      dict for {name text} $records {
        if {$name in $nets} continue
        foreach {- x0 y x1} [regexp -all -inline {M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)} $text] {
          set left [expr {min($x0, $x1)}]
          set length [expr {abs($x1 - $x0)}]
          if {$length >= 200 && abs($y - $ty) < 3000 && abs($left - $tx) < 3000
              && ($best eq "" || $length > [lindex $best 3])} {
            set best [list $name $left $y $length]
          }
        }
      }
      if {$best eq ""} {
        error "no M2 neighbour near $::target to plant a fault beside"
      }
      lassign $best neighbour left y length
      # patch 18 nm wide whose lower edge lies 10 nm above the wire's
      # upper edge (y + 9)
      set x [expr {$left + 20}]
      set patch "NEW M2 ( $x $y ) RECT ( 0 19 100 37 )"
      set text [::eco::route::read_text $def_file]
      set start [string first "\n    - $::target " $text]
      set stop [string first " ;\n" $text $start]
      set planted_def [file join [file dirname $def_file] planted.def]
      ::eco::route::write_text $planted_def \
        "[string range $text 0 [expr {$stop - 1}]]\n      $patch[string range $text $stop end]"
      set ::planted [list $neighbour $x $y]
      return [::eco::route::real_splice $planted_def $nets]
    }

    rename ::eco::route::route ::eco::route::real_route
    proc ::eco::route::route {nets args} {
      set result [::eco::route::real_route $nets {*}$args]
      lappend ::results $result
      return $result
    }

    lassign [unit::location u_front/u_mix/u_c6] x6 y6
    lassign [unit::location u_front/u_mix/u_c10] x10 y10
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c5 \
      -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c6/A} -at [list [expr {$x6 + 1080}] $y6]]
    eco::log::push [list buffer -inst u_front/u_mix/eco_1_2 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c9 \
      -new_net $::target -loads {u_front/u_mix/u_c10/A} -at [list [expr {$x10 + 1080}] $y10]]
    set code [catch {eco_place_route} message]
    set lines [eco::log::surviving]
    catch {eco_close}
    list $code $message $lines $::planted $::results
  }] 1700]
  lassign $result code message lines planted results
  unit::check {[llength $planted] == 3} "a fault was planted ([unit::one_line $message])"
  unit::check {[llength $results] >= 2} "the route ran again after the failure ([llength $results] routes)"
  set first [lindex $results 0]
  unit::equal [dict get $first status] markers "status of the route with the planted fault"
  unit::check {[dict get $first spliced_markers] >= 1} "the check of the spliced design found the fault"
  unit::contains [dict get $first failed_nets] {u_front/u_mix/eco_1_2_n} "failed nets"
  set named 0
  foreach marker [dict get $first markers] {
    if {[lsort [lindex $marker 3]] eq [lsort [list u_front/u_mix/eco_1_2_n [lindex $planted 0]]]} {
      set named 1
    }
  }
  unit::check {$named} "a marker names the planted net and its neighbour ([dict get $first markers])"
  unit::check {[llength [dict get $first failed_edits]] == 1} "one failed edit ([dict get $first failed_edits])"
  unit::check {$code == 0} "eco_place_route recovers from the failure ([unit::one_line $message])"
  unit::equal [dict get [lindex $results end] status] clean "status of the last route"
  set text [join $lines \n]
  unit::contains $text {u_front/u_mix/eco_1_1} "the first buffer survives"
  unit::check {[string first u_front/u_mix/eco_1_2 $text] < 0} "the buffer with the fault is dropped"
}

# A check that cannot read its design fails the route.
unit::test check_that_cannot_run_fails {
  unit::units route.tcl
  unit::need eco::route::check
  set folder [unit::work no_design]
  set message [unit::fails {
    eco::route::check $folder missing [unit::lefs] [file join $folder missing.def] "" {n1}
  } "ECO-0402*" "check of a missing design"]
  unit::contains $message {could not run} "message"
}
