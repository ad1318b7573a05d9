# ============================================================================
# freeze.tcl            freeze gate of a routed start
# ============================================================================
# Usage: tclsh scripts/freeze.tcl [-check] CONFIG MEASURE_DIR
# The start's measurement must list no slew, capacitance or fanout violator
# on a dont-touch net in any scene of CONFIG; then the freeze manifest is
# written, unless -check is given.

set write_manifest 1
if {[lindex $argv 0] eq "-check"} {
    set write_manifest 0
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
    puts stderr "usage: freeze.tcl \[-check\] CONFIG MEASURE_DIR"
    exit 2
}
lassign $argv config_file measure_dir

proc fail {message} {
    puts stderr "freeze.tcl: $message"
    puts "FREEZE FAIL: the start was not judged"
    exit 1
}

proc read_lines {file what} {
    if {![file isfile $file] || ![file readable $file]} {
        fail "missing $what $file"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. eco config.tcl]
if {[catch {eco::config::read $config_file} config]} {
    fail "configuration: $config"
}
set scenes {}
foreach mode [dict keys [dict get $config modes]] {
    foreach corner [dict keys [dict get $config corners]] {
        lappend scenes $mode/$corner
    }
}

# ----------------------------------------------------------------------------
# Measurement table
# ----------------------------------------------------------------------------

set table_file [file join $measure_dir measure.tsv]
set lines [read_lines $table_file "measurement table"]
set header [split [lindex $lines 0] \t]
foreach column {mode corner status dont_touch_count} {
    if {$column ni $header} {
        fail "$table_file has no column $column; measure the start again with scripts/measure.sh"
    }
}
set counts [dict create]
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
        fail "$table_file: unparsed line: $line"
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key $value
    }
    set scene [dict get $row mode]/[dict get $row corner]
    if {[dict get $row status] ne "ok"} {
        fail "$table_file: scene $scene did not measure"
    }
    set count [dict get $row dont_touch_count]
    if {![string is integer -strict $count] || $count < 0} {
        fail "$table_file: scene $scene has no dont-touch count ($count)"
    }
    dict set counts $scene $count
}

# ----------------------------------------------------------------------------
# Dont-touch violators
# ----------------------------------------------------------------------------

set list_header {pin net kind value limit reason}
set found {}
foreach scene $scenes {
    if {![dict exists $counts $scene]} {
        fail "$table_file has no scene $scene"
    }
    lassign [split $scene /] mode corner
    set list_file [file join $measure_dir ${mode}_${corner}_dont_touch.tsv]
    set lines [read_lines $list_file "dont-touch list of $scene"]
    if {[lindex $lines 0] ne [join $list_header \t]} {
        fail "$list_file: unexpected header: [lindex $lines 0]"
    }
    set rows [lrange $lines 1 end]
    foreach line $rows {
        set fields [split $line \t]
        lassign $fields pin net kind value limit reason
        if {[llength $fields] != 6 || $kind ni {slew cap fanout}
                || ![string is double -strict $value] || ![string is double -strict $limit]
                || $pin eq "" || $net eq "" || $reason in {"" -}} {
            fail "$list_file: unparsed line: $line"
        }
        lappend found [list $scene $kind $pin $value $limit $reason]
    }
    if {[llength $rows] != [dict get $counts $scene]} {
        fail "$list_file holds [llength $rows] violators, $table_file counts [dict get $counts $scene]"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $found]} {
    set widths {5 4 3 5 5}
    foreach row [concat [list {Scene Kind Pin Value Limit}] $found] {
        set index 0
        foreach field [lrange $row 0 4] {
            lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
            incr index
        }
    }
    set format "%-[lindex $widths 0]s  %-[lindex $widths 1]s  %-[lindex $widths 2]s  %[lindex $widths 3]s  %[lindex $widths 4]s  %s"
    puts [format $format Scene Kind Pin Value Limit "Dont-touch because"]
    foreach row $found {
        puts [format $format {*}$row]
    }
    puts "FREEZE FAIL: [llength $found] slew, capacitance or fanout violators lie on dont-touch nets, which the tool never edits"
    exit 1
}
puts "FREEZE PASS: no slew, capacitance or fanout violator on a dont-touch net in [llength $scenes] scenes"

if {$write_manifest} {
    set manifest [file join [file dirname [info script]] manifest.sh]
    if {[catch {exec $manifest write 2>@1} message]} {
        puts $message
        puts stderr "freeze.tcl: the freeze manifest was not written"
        exit 1
    }
    puts $message
}
exit 0
