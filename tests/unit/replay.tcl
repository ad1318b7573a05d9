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
  unit::equal [lindex $rows end] "eco::end -edits 5 -fills 0 -result [eco::checksum::design]" "last line"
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

# ---------------------------------------------------------------------------
# Fillers around legalized cells
# ---------------------------------------------------------------------------
# The start is the case with every gap filled, as the flow leaves a block.
# A resize to a wider master is legalized by the tool, which clears the
# fillers around the cell and fills the gaps again, and the change list
# must carry that, so that the replayed copy is the result exactly. The
# designs are compared by netlist and by the checksum's listing of every
# instance and net, because the DEF snapshot of the other tests is too slow
# to parse with thousands of fillers.
# The first three lines of A that B lacks.
proc lines_missing {a b} {
  set present [dict create]
  foreach line $b {
    dict set present $line 1
  }
  set missing {}
  foreach line $a {
    if {![dict exists $present $line] && [llength $missing] < 3} {
      lappend missing $line
    }
  }
  return $missing
}

set filled_start [file join [unit::work] filled.odb]
set filled_changes [file join [unit::work] filled_changes.tcl]
set filled_result ""

unit::test legalized_resize_writes_its_fillers {
  set result [unit::in_child [string map [list @START@ $::filled_start @CHANGES@ $::filled_changes] {
    unit::load_case minitile TT
    filler_placement {DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
    write_db @START@
    unit::tool
    unit::need eco::changelist::remember_fillers eco::changelist::filler_changes
    eco::log::init
    eco::changelist::remember_fillers
    set start [eco::checksum::design]
    eco::log::push "resize -inst u_front/u_mix/u_c5 -from XNOR2xp5_ASAP7_75t_R -to XNOR2x1_ASAP7_75t_R"
    eco::record_places [eco::place::legalize {u_front/u_mix/u_c5}]
    set fills [eco::changelist::filler_changes]
    eco::changelist::write @CHANGES@ -fillers $fills
    list $start [eco::checksum::design] [llength $fills] [unit::netlist] [eco::checksum::listing]
  }]]
  lassign $result start edited fills netlist listing
  unit::check {$start ne $edited} "the resize and its legalization changed the design"
  unit::check {$fills > 0} "filler changes written ($fills)"
  set text [unit::read_text $::filled_changes]
  unit::check {[regexp -line {^eco::fill remove -inst \S+$} $text]} "a filler removal in the change list"
  unit::check {[regexp -line {^eco::fill add -inst ECO_FILL_\S+ -master } $text]} "a new filler in the change list"
  unit::check {[regexp -line "^eco::end -edits 2 -fills $fills -result $edited\$" $text]} \
    "eco::end gives the counts and the result's checksum"
  set ::filled_result [list $edited $netlist $listing]
}

unit::test replayed_copy_equals_the_result_with_fillers {
  unit::check {$::filled_result ne ""} "the change list was written by the test before"
  lassign $::filled_result edited netlist listing
  set result [unit::in_child [string map [list @START@ $::filled_start @CHANGES@ $::filled_changes] {
    read_db @START@
    unit::tool
    eco_replay @CHANGES@
    set overlaps [catch {check_placement} message]
    list [eco::checksum::design] $overlaps $message [unit::netlist] [eco::checksum::listing]
  }]]
  lassign $result replayed failed message replayed_netlist replayed_listing
  set old [split $listing \n]
  set new [split $replayed_listing \n]
  unit::equal [lines_missing $old $new] {} "instances and nets of the result missing from the replay"
  unit::equal [lines_missing $new $old] {} "instances and nets of the replay missing from the result"
  unit::equal $replayed $edited "checksum of the replayed copy"
  unit::check {$replayed_netlist eq $netlist} "netlist of the replayed copy"
  unit::equal $failed 0 "check_placement of the replayed copy ([unit::one_line $message])"
}

# A change list whose filler lines or result do not fit the database is
# refused, and the database is left as it was.
proc filled_replay_fails {name map pattern} {
  set text [string map $map [unit::read_text $::filled_changes]]
  set file [unit::write_text [file join [unit::work] $name.tcl] $text]
  return [unit::in_child [string map [list @START@ $::filled_start @FILE@ $file @PATTERN@ $pattern] {
    read_db @START@
    unit::tool
    set netlist [unit::netlist]
    set sum [eco::checksum::design]
    unit::fails {eco_replay @FILE@} {@PATTERN@} "replay"
    unit::equal [eco::checksum::design] $sum "checksum after the failed replay"
    unit::check {[unit::netlist] eq $netlist} "netlist after the failed replay"
  }]]
}

unit::test filler_line_naming_a_missing_filler_is_refused {
  unit::check {$::filled_result ne ""} "the change list was written by the test before"
  set text [unit::read_text $::filled_changes]
  unit::check {[regexp -line {^eco::fill remove -inst (\S+)$} $text -> victim]} "a removal to spoil"
  filled_replay_fails missing_filler [list "remove -inst $victim\n" "remove -inst NO_SUCH_FILLER\n"] "ECO-0302*"
}

unit::test result_checksum_mismatch_is_refused {
  unit::check {$::filled_result ne ""} "the change list was written by the test before"
  lassign $::filled_result edited
  filled_replay_fails wrong_result [list "-result $edited" "-result [string repeat 0f 32]"] "ECO-0301*"
}
