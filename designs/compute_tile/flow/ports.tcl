# ===========================================================================
#  ports.tcl                clock ports and the mode strap buffered at the pin
# ===========================================================================
# The SDC drives every input from a BUFx2. buffer_ports skips clock ports
# and inputs under case analysis, so on the first full starts the clock
# port's net ran to the tree's root buffer in the core's middle and div_mode
# ran to the clock mux, both over the slew limit, and both are nets that
# the tool may not edit. Each gets a strong buffer at its pin here, after
# the tree is built, and the select inverter is moved beside the mux that
# it drives. The caller legalises afterwards.

proc tile_port_buffer {port master} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "ports.tcl: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "ports.tcl: port $port is on no net" }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    # One buffer width inside the core from the pin, so that legalising
    # moves it little.
    set margin [expr {round(2.0 * $dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    # insert_buffer appends a number to both names.
    set made [insert_buffer -net [$net getName] -buffer_cell $master \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name tile_portbuf_$port -net_name tile_portnet_$port]
    if {$made eq "" || [catch {sta::sta_to_db_inst $made} buffer] || $buffer eq "NULL"} {
        error "ports.tcl: buffer at $port was not made"
    }
    set out [[$buffer findITerm Y] getNet]
    if {$clock} { $out setSigType CLOCK }
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {$pins ne "[$buffer getName]/A"} {
        error "ports.tcl: $port drives $pins after buffering"
    }
    return [$out getName]
}

set tile_buffered_nets {}
foreach port {clk_array clk_bus clk_cfg div_mode} {
    lappend tile_buffered_nets [tile_port_buffer $port BUFx12f_ASAP7_75t_R]
}

# The divider stays with its clock leaf near the port, so the divided clock
# crosses to the mux through a strong buffer beside the divided-clock
# buffer, which is dont-touch and too weak for that wire.
set tile_block [ord::get_db_block]
set tile_div_buffer [$tile_block findInst u_clk/u_div_buf]
if {$tile_div_buffer eq "NULL"} { error "ports.tcl: no u_clk/u_div_buf" }
lassign [$tile_div_buffer getLocation] tile_x tile_y
set tile_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_made [insert_buffer -load_pins [get_pins u_clk/u_mux/B1] \
    -buffer_cell BUFx12f_ASAP7_75t_R -location [list [expr {double($tile_x) / $tile_dbu}] [expr {double($tile_y) / $tile_dbu}]] \
    -buffer_name tile_divbuf -net_name tile_divnet]
if {$tile_made eq ""} { error "ports.tcl: no buffer after u_clk/u_div_buf" }
[[[sta::sta_to_db_inst $tile_made] findITerm Y] getNet] setSigType CLOCK

# div_mode's pin and the mux in the core's middle stand up to 95 um apart,
# and the net between them touches the mux and the select inverter, which
# are dont-touch: on the start of commit 10d0d48 it was 9 ps over the slew
# limit at SS. A second buffer beside the mux takes their pins, so that the
# long wire lies between two buffers, where repair and the tool may work.
set tile_sel_net [$tile_block findNet [lindex $tile_buffered_nets 3]]
set tile_sel_pins {}
foreach iterm [$tile_sel_net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name in {u_clk/u_mux u_clk/u_sel_inv}} {
        lappend tile_sel_pins $name/[[$iterm getMTerm] getName]
    }
}
if {[llength $tile_sel_pins] != 2} {
    error "ports.tcl: div_mode reaches $tile_sel_pins of the mux and select inverter"
}
# insert_buffer refuses a dont-touch load, so the select inverter's mark
# is lifted for the edit and set again.
set tile_mux [$tile_block findInst u_clk/u_mux]
set tile_sel_inv [$tile_block findInst u_clk/u_sel_inv]
if {$tile_mux eq "NULL" || $tile_sel_inv eq "NULL"} { error "ports.tcl: no u_clk/u_mux or u_clk/u_sel_inv" }
lassign [$tile_mux getLocation] tile_x tile_y
$tile_sel_inv setDoNotTouch 0
set tile_status [catch {insert_buffer -load_pins [get_pins $tile_sel_pins] \
    -buffer_cell BUFx4f_ASAP7_75t_R -location [list [expr {double($tile_x) / $tile_dbu}] [expr {double($tile_y) / $tile_dbu}]] \
    -buffer_name tile_selbuf -net_name tile_selnet} tile_made]
$tile_sel_inv setDoNotTouch 1
if {$tile_status || $tile_made eq ""} { error "ports.tcl: no buffer before the mux select: $tile_made" }

# The select inverter is dont-touch in the flow; it is moved, not changed.
foreach {name anchor} {u_clk/u_sel_inv u_clk/u_mux} {
    set inst [$tile_block findInst $name]
    set target [$tile_block findInst $anchor]
    if {$inst eq "NULL" || $target eq "NULL"} { error "ports.tcl: no $name or $anchor" }
    lassign [$target getLocation] ax ay
    $inst setDoNotTouch 0
    $inst setLocation [expr {$ax + [[$target getMaster] getWidth]}] $ay
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}
puts "ports.tcl: buffered [llength $tile_buffered_nets] ports ($tile_buffered_nets); divided clock and mux select buffered; select inverter moved beside the mux"
