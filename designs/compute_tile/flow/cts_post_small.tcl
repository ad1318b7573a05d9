# ===========================================================================
#  cts_post_small.tcl       cts_post.tcl under the reduced tile's wrapper
# ===========================================================================
# ports.tcl names the clock-control cells from the full tile's top (u_clk),
# and the reduced tile holds the full one as u_tile. Its text is run with
# that prefix, so both tiles share one set of port and clock edits.

set tile_flow_dir [file dirname [info script]]

rename source tile_plain_source
proc source {args} {
    set file [lindex $args end]
    if {[file tail $file] ne "ports.tcl"} {
        return [uplevel 1 [list tile_plain_source {*}$args]]
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return [uplevel 1 [string map {u_clk/ u_tile/u_clk/} $text]]
}

catch {tile_plain_source [file join $tile_flow_dir cts_post.tcl]} tile_result tile_options
rename source ""
rename tile_plain_source source
return -options $tile_options $tile_result
