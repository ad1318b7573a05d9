# ===========================================================================
# replay.tcl          change list replayed on a fresh copy of the database
# ===========================================================================
# timeout: 600

unit::load_case minitile TT

proc near_inst {name {dx 1080}} {
  lassign [unit::location $name] x y
  return [list [expr {$x + $dx}] $y]
}

proc start_log {} {
  unit::units checksum.tcl edits.tcl log.tcl changelist.tcl
  unit::need eco::log::push eco::changelist::write eco::changelist::replay eco::checksum::design
  if {[info commands eco::log::init] ne ""} {
    eco::log::init
  }
}

# Child session: fresh database, replay, snapshot to a file.
proc replay_in_child {changes snapshot_file {command eco::changelist::replay}} {
  set tool [expr {$command eq "eco_replay" ? "unit::tool" : "unit::units checksum.tcl edits.tcl log.tcl changelist.tcl"}]
  set output [unit::openroad [string map [list @CHANGES@ $changes @OUT@ $snapshot_file @TOOL@ $tool @COMMAND@ $command] {
    unit::load_case minitile TT
    @TOOL@
    puts "FRESH [eco::checksum::design]"
    @COMMAND@ @CHANGES@
    unit::write_text @OUT@ [unit::snapshot]
  }]]
  if {![regexp {FRESH (\S+)} $output -> fresh]} {
    error "no checksum from the child"
  }
  return $fresh
}

set start_checksum ""
set edited ""
set changes [file join [unit::work] changes.tcl]

# ---------------------------------------------------------------------------
# Edits in the master and the change list they give
# ---------------------------------------------------------------------------
unit::test change_list_is_written {
  start_log
  set ::start_checksum [eco::checksum::design]
  lassign [unit::location u_front/u_mix/u_c9] x y
  lassign [unit::free_site BUFx2_ASAP7_75t_R $x $y] free_x free_y orient
  set lines [list \
    "resize -inst u_front/u_mix/u_c3 -from XOR2xp5_ASAP7_75t_R -to XOR2xp5_ASAP7_75t_SL" \
    [list buffer -inst u_front/u_mix/eco_1_1 -master BUFx2_ASAP7_75t_R -net u_front/u_mix/c9 \
      -new_net u_front/u_mix/eco_1_1_n -loads {u_front/u_mix/u_c10/A} -at [list $free_x $free_y]] \
    [list place -inst u_front/u_mix/eco_1_1 -at [list $free_x $free_y] -orient $orient] \
    "swap_pins -inst u_front/u_mix/u_c0 -pins {A B}" \
    [list clone -inst u_back/eco_1_2 -of u_back/u_fan -master INVx2_ASAP7_75t_R \
      -new_net u_back/eco_1_2_n -loads {u_back/u_g8/A u_back/u_g9/A} -at [near_inst u_back/u_fan]]]
  foreach line $lines {
    eco::log::push $line
  }
  set ::edited [unit::snapshot]
  eco::changelist::write $::changes

  set text [string trim [unit::read_text $::changes]]
  set rows [split $text \n]
  unit::check {[regexp {^eco::begin -design minitile -checksum ([0-9a-f]{64}) -version 1$} [lindex $rows 0] -> written]} \
    "first line is eco::begin with the design and a SHA-256 ([lindex $rows 0])"
  unit::equal $written $::start_checksum "checksum of the routed database"
  unit::equal [lindex $rows end] "eco::end -edits 5" "last line"
  set number 0
  foreach row [lrange $rows 1 end-1] {
    incr number
    unit::check {[string match "eco::edit $number *" $row]} "edit line $number numbered ($row)"
  }
  unit::equal $number 5 "edit lines"
}

# ---------------------------------------------------------------------------
# Replay on a fresh copy
# ---------------------------------------------------------------------------
unit::test replay_gives_same_netlist_and_placement {
  unit::check {$::edited ne ""} "the change list was written by the test before"
  set out [file join [unit::work] replayed.snapshot]
  set fresh [replay_in_child $::changes $out]
  unit::equal $fresh $::start_checksum "checksum of the fresh copy"
  unit::same_design $::edited [unit::read_text $out] "replayed design"
}

unit::test eco_replay_command_gives_the_same {
  unit::check {$::edited ne ""} "the change list was written by the test before"
  set out [file join [unit::work] replayed_command.snapshot]
  replay_in_child $::changes $out eco_replay
  unit::same_design $::edited [unit::read_text $out] "design after eco_replay"
}

# The checksum covers the design, not the wires.
unit::test checksum_ignores_wires {
  unit::units checksum.tcl
  set output [unit::openroad {
    unit::load_case minitile TT
    unit::units checksum.tcl
    set before [eco::checksum::design]
    foreach net [[unit::block] getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
    puts "SUMS $before [eco::checksum::design]"
  }]
  unit::check {[regexp {SUMS (\S+) (\S+)} $output -> with_wires without_wires]} "checksums printed"
  unit::equal $without_wires $with_wires "checksum without wires"
}
