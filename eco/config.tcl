# ============================================================================
# config.tcl            configuration reader
# ============================================================================

namespace eval ::eco::config {
    variable defaults [dict create \
        area_budget_pct          3.0 \
        hold_margin_ps           auto \
        slew_margin_pct          auto \
        setup_hold_cost_ps       10 \
        electrical_setup_cost_ps 5 \
        electrical_tns_cost_pct  5 \
        site_radius_um           10 \
        congestion_limit         0.90 \
        macro_near_um            10 \
        routed_rounds            2 \
        extra_rounds             3 \
        parasitic_tol_ff         0.01 \
        parasitic_tol_pct        0.1 \
        scene_tolerance_ps       1.0 \
        max_unfixable            10 \
        threads                  6 \
        route_threads            15 \
        decision_seconds         540 \
        rerun_hold_ps            none \
        rerun_slew_pct           none]

    # value kinds: number, auto (number or auto), measured (number or
    # none), count (integer >= 0), positive (integer >= 1)
    variable kinds [dict create \
        area_budget_pct          number \
        hold_margin_ps           auto \
        slew_margin_pct          auto \
        setup_hold_cost_ps       number \
        electrical_setup_cost_ps number \
        electrical_tns_cost_pct  number \
        site_radius_um           number \
        congestion_limit         number \
        macro_near_um            number \
        routed_rounds            count \
        extra_rounds             count \
        parasitic_tol_ff         number \
        parasitic_tol_pct        number \
        scene_tolerance_ps       number \
        max_unfixable            count \
        threads                  positive \
        route_threads            positive \
        decision_seconds         positive \
        rerun_hold_ps            measured \
        rerun_slew_pct           measured]

    variable state
    variable roles {slow typical fast}
}

# ----------------------------------------------------------------------------
# Configuration commands
# ----------------------------------------------------------------------------

proc ::eco::config::fail {code message} {
    return -code error -errorcode [list ECO $code] "ECO-$code: $message"
}

# Splits "-key value" pairs against the keys that a command allows.
proc ::eco::config::options {command arguments allowed} {
    if {[llength $arguments] % 2 != 0} {
        fail 0101 "$command: options must come in -name value pairs: $arguments"
    }
    set result [dict create]
    foreach {key value} $arguments {
        if {$key ni $allowed} {
            fail 0101 "$command: unknown option $key (allowed: [join $allowed {, }])"
        }
        if {[dict exists $result $key]} {
            fail 0101 "$command: option $key given twice"
        }
        dict set result $key $value
    }
    return $result
}

proc ::eco::config::path {value what} {
    variable state
    if {$value eq ""} {
        fail 0101 "$what: empty file name"
    }
    # $NAME or ${NAME} names an environment variable, such as FLOW_HOME.
    while {[regexp {\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?} $value whole name]} {
        if {![info exists ::env($name)]} {
            fail 0101 "$what: environment variable $name is not set ($value)"
        }
        set value [string map [list $whole $::env($name)] $value]
    }
    set file [file normalize [file join [dict get $state dir] $value]]
    if {![file isfile $file] || ![file readable $file]} {
        fail 0101 "$what: file $value not found ($file)"
    }
    return $file
}

proc ::eco::config::once {key command} {
    variable state
    if {[dict exists $state $key]} {
        fail 0101 "$command given twice"
    }
}

proc ::eco::config::cmd_design {args} {
    variable state
    if {[llength $args] != 1} {
        fail 0101 "design takes one name"
    }
    once design design
    dict set state design [lindex $args 0]
}

proc ::eco::config::cmd_database {args} {
    variable state
    if {[llength $args] != 1} {
        fail 0101 "database takes one file"
    }
    once database database
    dict set state database [path [lindex $args 0] database]
}

proc ::eco::config::cmd_netlist {args} {
    variable state
    if {[llength $args] != 1} {
        fail 0101 "netlist takes one file"
    }
    once netlist netlist
    dict set state netlist [path [lindex $args 0] netlist]
}

proc ::eco::config::cmd_corner {args} {
    variable state
    variable roles
    if {[llength $args] < 1} {
        fail 0101 "corner needs a name"
    }
    set name [lindex $args 0]
    if {[dict exists $state corners $name]} {
        fail 0101 "corner $name given twice"
    }
    set given [options "corner $name" [lrange $args 1 end] {-role -liberty -spef -rcx_rules}]

    foreach key {-role -liberty -spef} {
        if {![dict exists $given $key]} {
            fail 0103 "corner $name has no [string range $key 1 end]"
        }
    }
    set role [dict get $given -role]
    if {$role ni $roles} {
        fail 0101 "corner $name: role $role is not one of [join $roles {, }]"
    }
    set liberty {}
    foreach file [dict get $given -liberty] {
        lappend liberty [path $file "corner $name liberty"]
    }
    if {[llength $liberty] == 0} {
        fail 0103 "corner $name has no liberty"
    }
    set corner [dict create role $role liberty $liberty \
        spef [path [dict get $given -spef] "corner $name spef"] rcx_rules ""]
    if {[dict exists $given -rcx_rules]} {
        dict set corner rcx_rules [path [dict get $given -rcx_rules] "corner $name rcx_rules"]
    }
    dict set state corners $name $corner
}

proc ::eco::config::cmd_mode {args} {
    variable state
    if {[llength $args] < 1} {
        fail 0101 "mode needs a name"
    }
    set name [lindex $args 0]
    if {[dict exists $state modes $name]} {
        fail 0101 "mode $name given twice"
    }
    set given [options "mode $name" [lrange $args 1 end] {-sdc -vars}]
    if {![dict exists $given -sdc]} {
        fail 0103 "mode $name has no sdc"
    }
    set vars {}
    if {[dict exists $given -vars]} {
        set vars [dict get $given -vars]
        if {[catch {llength $vars} count] || $count % 2 != 0} {
            fail 0101 "mode $name: -vars must be a list of names and values"
        }
        foreach {variable value} $vars {
            if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $variable]} {
                fail 0101 "mode $name: bad variable name $variable"
            }
        }
    }
    dict set state modes $name [dict create \
        sdc [path [dict get $given -sdc] "mode $name sdc"] vars $vars]
}

proc ::eco::config::cmd_cells {args} {
    variable state
    set given [options cells $args {-buffer -delay -dont_use -dont_use_file}]
    if {[dict size $given] == 0} {
        fail 0101 "cells needs -buffer, -delay, -dont_use or -dont_use_file"
    }

    # One pattern a line, # for comments: the list that the flow reads too.
    if {[dict exists $given -dont_use_file]} {
        set list_file [path [dict get $given -dont_use_file] "cells -dont_use_file"]
        set handle [::open $list_file r]
        set patterns {}
        foreach entry [split [::read $handle] "\n"] {
            set entry [string trim $entry]
            if {$entry eq "" || [string match "#*" $entry]} continue
            lappend patterns $entry
        }
        ::close $handle
        dict set given -dont_use [concat [expr {[dict exists $given -dont_use] ? [dict get $given -dont_use] : {}}] $patterns]
    }
    foreach {key field} {-buffer buffer -delay delay -dont_use dont_use} {
        if {[dict exists $given $key]} {
            set list [dict get $given $key]
            if {[catch {llength $list}]} {
                fail 0101 "cells $key: not a list"
            }
            dict set state cells $field [concat [dict get $state cells $field] $list]
        }
    }
}

proc ::eco::config::cmd_dont_touch {args} {
    variable state
    set given [options dont_touch $args {-nets -instances}]
    if {[dict size $given] == 0} {
        fail 0101 "dont_touch needs -nets or -instances"
    }
    foreach {key field} {-nets nets -instances instances} {
        if {[dict exists $given $key]} {
            set list [dict get $given $key]
            if {[catch {llength $list}]} {
                fail 0101 "dont_touch $key: not a list"
            }
            dict set state dont_touch $field [concat [dict get $state dont_touch $field] $list]
        }
    }
}

proc ::eco::config::cmd_option {args} {
    variable state
    variable kinds
    if {[llength $args] != 2} {
        fail 0101 "option takes a name and a value"
    }
    lassign $args name value
    if {![dict exists $kinds $name]} {
        fail 0101 "unknown option $name"
    }
    set valid 0
    switch -- [dict get $kinds $name] {
        number {
            set valid [expr {[string is double -strict $value] && $value >= 0}]
        }
        auto {
            set valid [expr {$value eq "auto" || ([string is double -strict $value] && $value >= 0)}]
        }
        measured {
            set valid [expr {$value eq "none" || ([string is double -strict $value] && $value >= 0)}]
        }
        count {
            set valid [expr {[string is integer -strict $value] && $value >= 0}]
        }
        positive {
            set valid [expr {[string is integer -strict $value] && $value >= 1}]
        }
    }
    if {!$valid} {
        fail 0101 "option $name: bad value $value"
    }
    if {$name eq "congestion_limit" && ($value <= 0 || $value > 1.0)} {
        fail 0101 "option congestion_limit: $value is not in (0, 1]"
    }
    dict set state options $name $value
}

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

# The file runs in a safe interpreter with every command hidden, so that
# only the configuration commands exist and any other word is an unknown
# command.
proc ::eco::config::read {file} {
    variable state
    variable defaults
    variable roles

    if {![file isfile $file] || ![file readable $file]} {
        fail 0101 "configuration file $file not found"
    }
    set file [file normalize $file]
    set channel [open $file r]
    set script [::read $channel]
    close $channel

    set state [dict create dir [file dirname $file] file $file \
        corners [dict create] modes [dict create] \
        cells [dict create buffer {} delay {} dont_use {}] \
        dont_touch [dict create nets {} instances {}] \
        options $defaults]

    # one command at a time, so that an error names its own line
    set interpreter [interp create -safe]
    try {
        foreach command [$interpreter eval {info commands}] {
            $interpreter hide $command
        }
        foreach command {design database netlist corner mode cells dont_touch option} {
            $interpreter alias $command ::eco::config::cmd_$command
        }
        set pending ""
        set start 0
        set number 0
        foreach line [split $script \n] {
            incr number
            if {$pending eq ""} {
                set start $number
            }
            append pending $line \n
            if {![info complete $pending]} {
                continue
            }
            set code [catch {$interpreter invokehidden eval $pending} message]
            set pending ""
            if {$code != 0} {
                if {![regexp {^ECO-(\d+): (.*)$} $message -> code_number text]} {
                    set code_number 0101
                    set text $message
                }
                fail $code_number "$file line $start: $text"
            }
        }
        if {$pending ne ""} {
            fail 0101 "$file line $start: command is not complete"
        }
    } finally {
        interp delete $interpreter
    }

    foreach key {design database netlist} {
        if {![dict exists $state $key]} {
            fail 0101 "$file: no $key command"
        }
    }
    if {[dict size [dict get $state corners]] == 0} {
        fail 0103 "$file: no corner"
    }
    if {[dict size [dict get $state modes]] == 0} {
        fail 0103 "$file: no mode"
    }
    set present {}
    dict for {name corner} [dict get $state corners] {
        lappend present [dict get $corner role]
    }
    foreach role {slow fast} {
        if {$role ni $present} {
            fail 0103 "$file: no corner has the $role role"
        }
    }

    set result $state
    unset state
    return $result
}

# ----------------------------------------------------------------------------
# Checks of a loaded configuration
# ----------------------------------------------------------------------------

# Every routed round extracts every corner, so each corner needs its rules
# before the first round starts, not after its route.
proc ::eco::config::check_rules {config} {
    set options [dict get $config options]
    if {[dict get $options routed_rounds] == 0 && [dict get $options extra_rounds] == 0} {
        return
    }
    set missing {}
    dict for {name corner} [dict get $config corners] {
        if {![dict exists $corner rcx_rules] || [dict get $corner rcx_rules] eq ""} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        set which [expr {[llength $missing] == 1 ? "corner $missing has" : "corners [join $missing {, }] have"}]
        fail 0103 "$which no rcx_rules, which every routed round needs for its extraction\
            (set routed_rounds and extra_rounds to 0 to run without)"
    }
}
