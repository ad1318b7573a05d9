# ===========================================================================
# extract.tcl          sign-off extraction of every corner
# ===========================================================================

namespace eval eco::extract {
    variable time_limit 3600
}

proc eco::extract::fail {message} {
    error "ECO-0404: $message" {} ECO-0404
}

# Extracts every corner into DIR/<corner>.spef with the corner's own
# rules, as the sign-off does, and returns a dict corner -> SPEF file.
# Options:
#   -config CFG     configuration dict (its corners give the rules)
#   -corners DICT   corner -> {rcx_rules FILE ...}, instead of -config
#   -db FILE        database to extract; by default the loaded one is
#                   written to DIR/extract.odb first
# Extraction runs in a session of its own on a copy of the database,
# because it rewrites the wires it reads and would drop the router's
# patches in the master.
proc eco::extract::all {dir args} {
    variable time_limit
    set corners ""
    set db ""
    foreach {key value} $args {
        switch -- $key {
            -config  { set corners [dict get $value corners] }
            -corners { set corners $value }
            -db      { set db $value }
            default  { fail "eco::extract::all: unknown option $key" }
        }
    }
    if {$corners eq "" || [dict size $corners] == 0} {
        fail "no corners to extract"
    }
    set dir [file normalize $dir]
    file mkdir $dir

    # Rules of each corner; corners with the same rules share one run
    set runs [dict create]
    dict for {corner settings} $corners {
        if {![dict exists $settings rcx_rules] || [dict get $settings rcx_rules] eq ""} {
            fail "corner $corner has no extraction rules (-rcx_rules)"
        }
        set rules [file normalize [dict get $settings rcx_rules]]
        if {![file readable $rules]} {
            fail "extraction rules $rules of corner $corner cannot be read"
        }
        dict lappend runs $rules $corner
    }

    # Copy of the design. A flat read names the nets in the SPEF exactly
    # as a hierarchical one does.
    if {$db eq ""} {
        if {[ord::get_db] eq "NULL" || [[ord::get_db] getChip] eq "NULL"} {
            fail "no design is loaded"
        }
        set db [file join $dir extract.odb]
        write_db $db
    } elseif {![file readable $db]} {
        fail "database $db cannot be read"
    }

    set result [dict create]
    set index 0
    dict for {rules names} $runs {
        incr index
        set spef [file join $dir [lindex $names 0].spef]
        set script [file join $dir extract_$index.tcl]
        set log [file join $dir extract_$index.log]
        set channel [open $script w]
        puts $channel [list read_db $db]
        puts $channel "define_process_corner -ext_model_index 0 X"
        puts $channel [list extract_parasitics -ext_model_file $rules]
        puts $channel [list write_spef $spef]
        close $channel
        file delete -force $spef
        if {[catch {
            exec timeout $time_limit [info nameofexecutable] -no_init -no_splash -exit $script \
                > $log 2>@1
        } message]} {
            fail "extraction with $rules failed: [lindex [split $message \n] 0] (see $log)"
        }
        check_spef $spef $log
        dict set result [lindex $names 0] $spef
        foreach corner [lrange $names 1 end] {
            set copy [file join $dir $corner.spef]
            file copy -force $spef $copy
            dict set result $corner $copy
        }
    }
    return $result
}

# A SPEF that holds nets at all, read only as far as needed.
proc eco::extract::check_spef {spef log} {
    if {![file exists $spef] || [file size $spef] == 0} {
        fail "no SPEF was written to $spef (see $log)"
    }
    set channel [open $spef r]
    set head [read $channel 65536]
    if {[string first "*SPEF" $head] < 0} {
        close $channel
        fail "$spef does not start as a SPEF file (see $log)"
    }
    set found 0
    while {!$found} {
        if {[string first "*D_NET" $head] >= 0} {
            set found 1
            break
        }
        if {[eof $channel]} {
            break
        }
        set head [string range $head end-16 end][read $channel 1048576]
    }
    close $channel
    if {!$found} {
        fail "SPEF $spef holds no *D_NET record (see $log)"
    }
}
