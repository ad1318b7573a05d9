# ===========================================================================
#  cts_pre.tcl              take SRAM clock pins off the tree
# ===========================================================================
# The tree builder puts every SRAM on one macro tree that is clocked well
# before the registers. The SRAM clock pins are taken off the clock net here
# and hung on the register tree after it is built.

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] supplies.tcl]

set ::tile_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::tile_sram_clock_pins [$inst getName]/clk [[$iterm getNet] getName]
    $iterm disconnect
}
puts "cts_pre: took [expr {[llength $::tile_sram_clock_pins] / 2}] SRAM clock pins off the tree"
