# ===========================================================================
# netlist_feedthrough.tcl   netlists that keep module feedthroughs
# ===========================================================================
# timeout: 600

set case_src [unit::source_dir cases feedthrough]
set case_dir [unit::build_small_case feedthrough]
set old_netlist [file join $case_dir routed.v]

# Nets that join two ports of a module, or two block ports, and nothing
# else on the driver's side. OpenROAD's writer loses each of them.
set feedthroughs {
  {pass y {port a} {port y}}
  {pass z {port b} {port z, port w}}
  {pass v {port c} {port v, u_x/A}}
  {pass g[0] {port f[0]} {port g[0]}}
  {pass g[1] {port f[1]} {port g[1]}}
  {pass {h\[0\]} {port e\[0\]} {port h\[0\]}}
  {feedthrough out_d {port in_d} {port out_d, port out_d2}}
}

# The assigns that the writer must add, escaped as it escapes names
set joins {
  { assign out_d = in_d;}
  { assign \h[0]  = \e[0] ;}
  { assign g[0] = f[0];}
  { assign g[1] = f[1];}
  { assign v = c;}
  { assign y = a;}
  { assign z = b;}
}

proc in_case {script {database ""}} {
  if {$database eq ""} {
    set database [file join $::case_dir routed.odb]
  }
  return [unit::in_child "read_db [list $database]\nunit::units netlist.tcl load.tcl\n$script"]
}

proc config_for {name netlist {database routed.odb}} {
  set out [unit::work $name]
  file copy -force [file join $::case_dir routed.spef] $out
  return [unit::config_from [file join $::case_src config.tcl.in] $out [list \
    @DATABASE@ $database @NETLIST@ $netlist @SOURCE@ $::case_src \
    @LIB_SS@ [unit::liberty_file SS INVBUF_RVT] @LIB_FF@ [unit::liberty_file FF INVBUF_RVT]]]
}

proc load_fails {config pattern what} {
  set result [unit::in_child [string map [list @CONFIG@ $config] {
    unit::tool
    unit::need eco_load eco_close eco::scene::names
    set code [catch {eco_load -config @CONFIG@ -dir [unit::work eco_load]} message]
    set scenes [llength [eco::scene::names]]
    catch {eco_close}
    list $code $message $scenes
  }]]
  lassign $result code message scenes
  puts "eco_load: [unit::one_line $message]"
  unit::check {$code == 1} "eco_load fails on $what"
  unit::check {[string match $pattern $message]} "error matches $pattern ([unit::one_line $message])"
  unit::equal $scenes 0 "scenes started"
  return $message
}

# Undriven nets that yosys finds read in a netlist, flattened
proc undriven {netlist} {
  if {[auto_execok yosys] eq ""} {
    error "yosys not found"
  }
  set buffers [unit::liberty_file TT INVBUF_RVT]
  set gates [unit::liberty_file TT SIMPLE_RVT]
  set log [file join [unit::work yosys] [file rootname [file tail $netlist]].log]
  catch {exec yosys -q -l $log -p "read_liberty -lib $buffers; read_liberty -lib $gates; read_verilog $netlist;\
      hierarchy -check -top feedthrough; flatten; check" 2>@1}
  if {![file exists $log] || ![string match "*End of script*" [unit::read_text $log]]} {
    error "yosys did not finish on $netlist, see $log"
  }
  return [regexp -all -line {has no driver} [unit::read_text $log]]
}

# ---------------------------------------------------------------------------
# OpenROAD's writer
# ---------------------------------------------------------------------------
unit::test old_writer_loses_every_feedthrough {
  lassign [in_case [string map [list @NETLIST@ $old_netlist] {
    unit::need eco::netlist::problems
    eco::netlist::problems @NETLIST@
  }]] modules flat
  foreach entry $::feedthroughs {
    lassign $entry module net input output
    set text "$module: net $net of the database is split in the netlist into {$input} and {$output}"
    unit::check {$text in $modules} "'$text' among the problems ([unit::one_line [join $modules \n]])"
  }
  unit::equal [llength $modules] [llength $::feedthroughs] "problems of the old netlist"
  unit::equal [undriven $old_netlist] 7 "undriven nets that yosys finds in the old netlist"
}

# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------
unit::test writer_joins_every_feedthrough {
  set written [file join [unit::work written] feedthrough.v]
  set added [in_case [string map [list @OUT@ $written] {
    unit::need eco::netlist::write eco::netlist::verify
    set added [eco::netlist::write @OUT@]
    eco::netlist::verify @OUT@
    set added
  }]]
  unit::equal $added 7 "assigns added"
  unit::check {![file exists $written.bad] && ![file exists $written.raw]} "no leftover files"

  # Only the assigns differ from OpenROAD's netlist
  set old [split [unit::read_text $::old_netlist] \n]
  set new [split [unit::read_text $written] \n]
  set extra [unit::minus $new $old]
  unit::equal [lsort $extra] [lsort $::joins] "lines that the writer added"
  unit::equal [unit::minus $old $new] "" "lines that the writer dropped"
  unit::equal [undriven $written] 0 "undriven nets that yosys finds in the written netlist"

  # The tie cell that drives two outputs stays as OpenROAD wrote it
  unit::contains [unit::read_text $written] {{assign k2 = k;}} "tie cell's second output"
}

unit::test written_netlist_check_fails_on_old_netlist {
  set message [unit::fails {in_case [string map [list @NETLIST@ $old_netlist] {
    unit::need eco::netlist::verify
    eco::netlist::verify @NETLIST@
  }]} "ECO-0104*" "the written-netlist check on OpenROAD's netlist"]
  unit::contains $message {{net y of the database is split} {net out_d of the database is split}} \
    "error names the feedthroughs"
}

unit::test unparsed_netlist_fails_its_check {
  set text [unit::read_text $old_netlist]
  set cut [unit::write_text [file join [unit::work] cut.v] [string range $text 0 [string first "endmodule" $text]-1]]
  set message [unit::fails {in_case [string map [list @NETLIST@ $cut] {
    eco::netlist::verify @NETLIST@
  }]} "ECO-0104*" "the written-netlist check on a cut netlist"]
  unit::contains $message {{does not parse}} "error says the netlist does not parse"
}

# ---------------------------------------------------------------------------
# Load check
# ---------------------------------------------------------------------------
unit::test load_refuses_old_netlist {
  set sum [unit::sha256 [file join $case_dir routed.odb]]
  set config [config_for load_old $old_netlist [file join $case_dir routed.odb]]
  set message [load_fails $config "ECO-0102*" "OpenROAD's netlist"]
  unit::contains $message {{net y of the database is split} {net h\[0\] of the database is split}} \
    "error names the feedthroughs"
  unit::equal [unit::sha256 [file join $case_dir routed.odb]] $sum "database after the failed load"
}

unit::test load_check_accepts_written_netlist {
  set written [file join [unit::work load_new] feedthrough.v]
  in_case [string map [list @OUT@ $written] {
    unit::need eco::load::check_netlist
    eco::netlist::write @OUT@
    eco::load::check_netlist @OUT@
  }]
}

# ---------------------------------------------------------------------------
# Loads outside their driver's module
# ---------------------------------------------------------------------------

# A copy with a buffer at the top that drives one load inside pass over a
# flat net without module nets, as the tree builder leaves its dummy loads,
# and its netlist with the feedthroughs joined but nothing else changed.
proc stray_copy {} {
  set base [file join [unit::work stray] stray]
  in_case [string map [list @BASE@ $base] {
    set block [ord::get_db_block]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_stray_driver]
    set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] u_stray_load]
    [$block findModule pass] addInst $load
    set net [odb::dbNet_create $block stray]
    [$driver findITerm Y] connect $net
    [$load findITerm A] connect $net
    write_db @BASE@.odb
    write_verilog @BASE@.v
    eco::netlist::complete @BASE@.v
  }]
  return $base
}

unit::test stray_load_fails_write_until_moved {
  set base [stray_copy]
  set result [in_case [string map [list @BASE@ $base] {
    set stray [lmap pair [eco::netlist::stray_loads] {[lindex $pair 0] getName}]
    set code [catch {eco::netlist::write @BASE@_written.v} message]
    set moved [eco::netlist::adopt_stray_loads]
    set added [eco::netlist::write @BASE@_moved.v]
    list $stray $code $message $moved $added [file exists @BASE@_written.v.bad]
  }] $base.odb]
  lassign $result stray code message moved added bad
  puts "before the move: [unit::one_line $message]"
  unit::equal $stray {u_stray_load/A} "stray loads"
  unit::check {$code == 1 && [string match "ECO-0104*" $message]} "write fails with ECO-0104 before the move"
  unit::contains $message {{flat net stray is split}} "error names the flat net"
  unit::check {$bad} "the failed netlist is left as .bad"
  unit::equal $moved {1 {}} "loads moved and left"
  unit::equal $added 7 "assigns added after the move"
}

unit::test load_refuses_stray_load {
  set base [stray_copy]
  set message [load_fails [config_for load_stray $base.v $base.odb] "ECO-0206*" "a load outside its driver's module"]
  unit::contains $message {{flat net stray is split}} "error names the flat net"
}
