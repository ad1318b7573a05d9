# ===========================================================================
# route.tcl            checkpoint, dont-touch wires, route-and-splice
# ===========================================================================

namespace eval eco::route {
    variable home [file dirname [file normalize [info script]]]

    variable threads      4
    variable attempts     3
    variable time_limit   7200
    variable work_dir     ""
    variable run          0
    variable lef_files    {}
    variable snapshot     [dict create]

    # GCells of window that a fallback attempt releases around a marker
    variable window_gcells 2
}

# ---------------------------------------------------------------------------
# Utilities
# ---------------------------------------------------------------------------

proc eco::route::block {} {
    set db [ord::get_db]
    if {$db eq "NULL" || [$db getChip] eq "NULL"} {
        error "ECO-0402: no design is loaded" {} ECO-0402
    }
    return [[$db getChip] getBlock]
}

proc eco::route::read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc eco::route::write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc eco::route::dont_touch_names {} {
    if {[info commands ::eco::place::find_dont_touch_nets] ne ""} {
        return [eco::place::find_dont_touch_nets]
    }
    error "ECO-0403: no dont-touch net list: eco/place.tcl is not loaded" {} ECO-0403
}

# ---------------------------------------------------------------------------
# Checkpoint and restore
# ---------------------------------------------------------------------------

proc eco::route::checkpoint {file} {
    block
    file mkdir [file dirname $file]
    write_db $file
    if {![file exists $file] || [file size $file] == 0} {
        error "ECO-0402: checkpoint $file was not written" {} ECO-0402
    }
    return $file
}

# Replaces the loaded design by the checkpoint, read as the master reads
# its database (plain read_db, or with -hier given). The occupancy and
# congestion maps are built again when they were in use. The timer is
# cleared first, because constraints that point into the old design
# break the next read_sdc (ORD-2017). Liberty stays loaded, and the SDC
# must be read again.
proc eco::route::restore {file args} {
    if {![file readable $file]} {
        error "ECO-0402: checkpoint $file cannot be read" {} ECO-0402
    }
    foreach key $args {
        if {$key ne "-hier"} {
            error "eco::route::restore: unknown option $key"
        }
    }
    sta::clear_sta
    set db [ord::get_db]
    if {[$db getChip] ne "NULL"} {
        odb::dbChip_destroy [$db getChip]
    }
    read_db {*}$args $file
    if {[info exists ::eco::place::ready] && $::eco::place::ready} {
        eco::place::init {*}$::eco::place::init_options
    }
    return $file
}

# ---------------------------------------------------------------------------
# DEF net records
# ---------------------------------------------------------------------------

# Routing text of nets in a DEF file's NETS section, as a dict name ->
# text from the routing keyword to the end of the record. NAMES limits it
# to those nets; "*" keeps every net.
proc eco::route::def_routing {file names} {
    set text [read_text $file]
    set start [string first "\nNETS " $text]
    set stop [string first "\nEND NETS" $text]
    if {$start < 0 || $stop < 0} {
        error "ECO-0402: $file has no NETS section"
    }
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set records [dict create]
    foreach record [split [string map {"\n    - " "\x01"} [string range $text $start $stop]] "\x01"] {
        set name [string range $record 0 [expr {[string first " " $record] - 1}]]
        if {$names ne "*" && ![dict exists $wanted $name]} {
            continue
        }
        if {![regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $record found]} {
            dict set records $name ""
            continue
        }
        set routing [string range $record [lindex $found 0] end]
        set end [string last ";" $routing]
        if {$end >= 0} {
            set routing [string range $routing 0 [expr {$end - 1}]]
        }
        dict set records $name [string trim [regsub -all {\s+} $routing " "]]
    }
    return $records
}

# Statements of DEF routing text, each {type layer items}, with items
#   P x y ?ext?     point
#   V name          via at the last point
#   R a b c d       rectangle relative to the last point
proc eco::route::parse_routing {text} {
    set statements {}
    set tokens [split $text " "]
    set count [llength $tokens]
    set type ROUTED
    set i 0
    set current ""
    set x ""
    set y ""
    while {$i < $count} {
        set token [lindex $tokens $i]
        switch -- $token {
            + {
                set keyword [lindex $tokens $i+1]
                if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
                    if {$current ne ""} {
                        lappend statements $current
                    }
                    set type $keyword
                    set current [list $type [lindex $tokens $i+2] {}]
                    incr i 3
                    continue
                }
                # any other net attribute ends the routing
                break
            }
            NEW {
                if {$current ne ""} {
                    lappend statements $current
                }
                set current [list $type [lindex $tokens $i+1] {}]
                incr i 2
                continue
            }
            ( {
                set close [lsearch -start $i -exact $tokens )]
                set values [lrange $tokens $i+1 $close-1]
                set px [lindex $values 0]
                set py [lindex $values 1]
                if {$px ne "*"} {
                    set x $px
                }
                if {$py ne "*"} {
                    set y $py
                }
                set item [list P $x $y]
                if {[llength $values] > 2} {
                    lappend item [lindex $values 2]
                }
                lset current 2 [concat [lindex $current 2] [list $item]]
                set i [expr {$close + 1}]
                continue
            }
            RECT {
                set values [lrange $tokens $i+2 $i+5]
                lset current 2 [concat [lindex $current 2] [list [list R {*}$values]]]
                incr i 7
                continue
            }
            VIRTUAL {
                # a virtual connection carries no metal
                incr i 5
                continue
            }
            TAPER {
                incr i
                continue
            }
            TAPERRULE - STYLE - MASK {
                incr i 2
                continue
            }
            "" {
                incr i
                continue
            }
            default {
                lset current 2 [concat [lindex $current 2] [list [list V $token]]]
                # an orientation may follow a via name
                if {[lindex $tokens $i+1] in {N S E W FN FS FE FW R0 R90 R180 R270 MX MY MXR90 MYR90}} {
                    incr i
                }
                incr i
                continue
            }
        }
    }
    if {$current ne ""} {
        lappend statements $current
    }
    return $statements
}

proc eco::route::find_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via ne "NULL"} {
        return [list tech $via]
    }
    set via [[block] findVia $name]
    if {$via ne "NULL"} {
        return [list block $via]
    }
    return ""
}

# The other metal layer of a via, seen from LAYER.
proc eco::route::via_other_layer {via layer} {
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    return [expr {[$bottom getName] eq [$layer getName] ? $top : $bottom}]
}

# ---------------------------------------------------------------------------
# Dont-touch wires
# ---------------------------------------------------------------------------

# Records the routing of every dont-touch net, exactly as the database
# writes it to DEF. DEF_FILE, when given, must be a DEF of the loaded
# design; otherwise one is written for the purpose.
proc eco::route::dont_touch_snapshot {args} {
    variable snapshot
    set def [snapshot_def {*}$args]
    set names [dont_touch_names]
    set snapshot [def_routing $def $names]
    foreach name $names {
        if {![dict exists $snapshot $name]} {
            dict set snapshot $name ""
        }
    }
    return [dict size $snapshot]
}

proc eco::route::snapshot_def {args} {
    variable work_dir
    set def ""
    foreach {key value} $args {
        switch -- $key {
            -def    { set def $value }
            default { error "unknown option $key" }
        }
    }
    if {$def eq ""} {
        set folder [expr {$work_dir eq "" ? [file join [pwd] eco_route] : $work_dir}]
        file mkdir $folder
        set def [file join $folder snapshot.def]
        write_def $def
    }
    return $def
}

# Compares every dont-touch net's wires with the snapshot. Returns the
# number of nets compared; fails with ECO-0403 naming the changed nets.
proc eco::route::compare {args} {
    variable snapshot
    if {[dict size $snapshot] == 0} {
        error "ECO-0403: no dont-touch snapshot to compare with" {} ECO-0403
    }
    set def [snapshot_def {*}$args]
    set now [def_routing $def [dict keys $snapshot]]
    set changed {}
    dict for {name text} $snapshot {
        if {![dict exists $now $name]} {
            lappend changed "$name (missing)"
        } elseif {[dict get $now $name] ne $text} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "ECO-0403: [llength $changed] dont-touch nets changed their wires:\
               [lrange $changed 0 19]" {} ECO-0403
    }
    return [dict size $snapshot]
}

# ---------------------------------------------------------------------------
# Route and splice
# ---------------------------------------------------------------------------

# Routes the changed nets NETS while every other net keeps its wires.
# Options:
#   -dir DIR          working folder (default: eco_route under the current one)
#   -threads N        router threads
#   -edits DICT       edit id -> nets it changed, to name the failed edits
#   -write PREFIX     write PREFIX.odb and PREFIX.def straight after routing
#   -attempts N       scratch sessions per window before giving up (default 3)
#   -margin UM        room around the changed nets' pins in a window (default 5)
# Returns a dict:
#   status        clean, or markers when violations remain on routed nets
#   markers       list of {type layer box nets}
#   failed_nets   routed nets at the remaining markers
#   failed_edits  edits that changed those nets (with -edits)
#   released      neighbour nets routed again to clear markers
#   other_markers markers that touch no routed net
#   antenna_nets  routed nets that break the antenna rule
#   dont_touch_kept  dont-touch nets named in NETS and left as they were
#   windows       list of {box nets attempts ms} for each scratch window
#   seconds       wall time
#
# The changed nets are grouped into windows: the box around each net's
# pins, grown by the margin, with overlapping boxes merged. Each window is
# routed in a scratch session cut down to the window, because the
# router's time follows the die area it sees, however few nets it routes.
# Windows never overlap, so the nets of one window cannot meet the new
# wires of another. When the windows would cover half the die, one session
# takes the whole die.
#
# In each window the attempts are:
#   1  the changed nets alone
#   2  with the non-dont-touch nets that the remaining markers name, or
#      the nets around an instance that the router could not reach
#      (DRT-1231 and the like)
#   3  the fallback, on the whole die from a DEF written after the
#      windows before it were spliced: with every non-dont-touch net
#      that has wires within two GCells of a remaining marker
# Markers still left are returned, so that the caller can undo the edits
# there and route the rest again. A session that fails with nothing left
# to release stops the route with ECO-0402.
proc eco::route::route {nets args} {
    variable threads
    variable attempts
    variable work_dir
    variable run
    variable snapshot
    set started [clock milliseconds]
    set edits [dict create]
    set prefix ""
    set limit $attempts
    set dir ""
    set margin_um 5.0
    foreach {key value} $args {
        switch -- $key {
            -dir      { set dir $value }
            -threads  { set threads $value }
            -edits    { set edits $value }
            -write    { set prefix $value }
            -attempts { set limit $value }
            -margin   { set margin_um $value }
            default   { error "eco::route::route: unknown option $key" }
        }
    }
    if {$dir eq ""} {
        set dir [file join [pwd] eco_route]
    }
    set work_dir [file normalize $dir]
    file mkdir $work_dir
    set block [block]

    # Changed nets, by flat name
    set changed {}
    foreach name $nets {
        set net [eco::edits::find_net $name]
        if {$net eq ""} {
            continue
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend changed [$net getName]
    }
    set changed [lsort -unique $changed]
    set dont_touch [dict create]
    foreach name [dont_touch_names] {
        dict set dont_touch $name 1
    }
    # A dont-touch net keeps its wires even when an edit names it (a Vt
    # twin on its driver changes no pin); the comparison with the snapshot
    # after routing proves that they stayed.
    set kept_dont_touch {}
    set changed [lmap name $changed {
        if {[dict exists $dont_touch $name]} {
            lappend kept_dont_touch $name
            continue
        }
        set name
    }]
    if {[llength $changed] == 0} {
        return [dict create status clean markers {} failed_nets {} failed_edits {} released {} \
                    other_markers {} antenna_nets {} dont_touch_kept $kept_dont_touch \
                    windows {} seconds 0.0]
    }

    # Libraries, design and windows
    set lefs [write_libraries $work_dir]
    incr run
    set folder [file join $work_dir route_$run]
    file mkdir $folder
    set def_in [file join $folder design.def]
    write_def $def_in
    set windows [windows $changed [expr {round($margin_um * [$block getDbUnitsPerMicron])}]]

    set all_markers {}
    set all_released {}
    set routed_all {}
    set summary {}
    set index 0
    foreach window $windows {
        lassign $window area members
        incr index
        lassign [route_window $folder $index $lefs $def_in $area $members $limit $dont_touch] \
            result released tries
        set routed [lsort -unique [concat $members $released]]
        splice [dict get $result def_out] $routed
        lappend all_markers {*}[dict get $result markers]
        lappend all_released {*}$released
        lappend routed_all {*}$routed
        lappend summary [list $area [llength $members] $tries \
                             [expr {[dict exists $result ms] ? [dict get $result ms] : {}}]]
    }
    set routed_all [lsort -unique $routed_all]

    # Antenna rule on the nets that have new wires
    set antenna {}
    foreach name $routed_all {
        if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
            lappend antenna $name
        }
    }
    if {$prefix ne ""} {
        file mkdir [file dirname $prefix]
        write_db $prefix.odb
        write_def $prefix.def
    }
    if {[dict size $snapshot]} {
        compare {*}[expr {$prefix ne "" ? [list -def $prefix.def] : {}}]
    }

    # What is left
    set ours [markers_on $all_markers $routed_all]
    set others {}
    foreach marker $all_markers {
        if {$marker ni $ours} {
            lappend others $marker
        }
    }
    set failed_nets {}
    foreach marker $ours {
        foreach name [lindex $marker 3] {
            if {$name in $routed_all} {
                lappend failed_nets $name
            }
        }
    }
    set failed_nets [lsort -unique $failed_nets]
    set failed_edits {}
    dict for {id touched} $edits {
        foreach name $touched {
            set net [eco::edits::find_net $name]
            set flat [expr {$net eq "" ? $name : [$net getName]}]
            if {$flat in $failed_nets} {
                lappend failed_edits $id
                break
            }
        }
    }
    return [dict create status [expr {[llength $ours] ? "markers" : "clean"}] \
                markers $ours failed_nets $failed_nets failed_edits $failed_edits \
                released [lsort -unique $all_released] other_markers $others antenna_nets $antenna \
                dont_touch_kept $kept_dont_touch windows $summary seconds [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Attempts of one window. Returns {result released attempts}, with the
# result of the last session that ran to the end.
proc eco::route::route_window {folder index lefs def_in area members limit dont_touch} {
    set released {}
    set result ""
    set good {}
    for {set attempt 1} {$attempt <= $limit} {incr attempt} {
        set routed [lsort -unique [concat $members $released]]
        set last [expr {$attempt == $limit && $limit > 1}]
        set mode [expr {$last ? "window" : "sources"}]
        set box $area
        set def $def_in
        if {$last && $area ne ""} {
            # the fallback sees the whole die, with the windows before it
            set box ""
            set def [file join $folder window_${index}_whole.def]
            write_def $def
        }
        set outcome [scratch_route $folder ${index}_$attempt $lefs $def $routed \
                         [dict keys $dont_touch] $mode $box]
        set failed [expr {[dict get $outcome status] eq "failed"}]
        if {!$failed} {
            set result $outcome
            set good $released
            if {[llength [markers_on [dict get $outcome markers] $routed]] == 0} {
                break
            }
        }
        set more {}
        foreach name [dict get $outcome neighbours] {
            if {![dict exists $dont_touch $name] && $name ni $routed
                    && ($box eq "" || [net_inside $name $box])} {
                lappend more $name
            }
        }
        if {[llength $more] == 0 && !$last && $attempt < $limit} {
            # nothing to release here: go straight to the fallback
            set attempt [expr {$limit - 1}]
            continue
        }
        if {[llength $more] == 0} {
            break
        }
        lappend released {*}$more
    }
    if {$result eq ""} {
        error "ECO-0402: every scratch route of window $index failed, the last with:\
               [dict get $outcome message] (see [dict get $outcome log])" {} ECO-0402
    }
    return [list $result $good [expr {min($attempt, $limit)}]]
}

# Windows of the changed nets, as a list of {box nets}; box is "" for the
# whole die.
proc eco::route::windows {nets margin} {
    set block [block]
    set die [$block getDieArea]
    set dx0 [$die xMin]
    set dy0 [$die yMin]
    set dx1 [$die xMax]
    set dy1 [$die yMax]
    set boxes {}
    foreach name $nets {
        set box [pin_box $name]
        if {$box eq ""} {
            continue
        }
        lassign $box x0 y0 x1 y1
        lappend boxes [list [list [expr {max($dx0, $x0 - $margin)}] [expr {max($dy0, $y0 - $margin)}] \
                               [expr {min($dx1, $x1 + $margin)}] [expr {min($dy1, $y1 + $margin)}]] \
                           [list $name]]
    }

    # merge until no two boxes overlap
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $boxes]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            lassign [lindex $boxes $i] a names_a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $boxes $j] b names_b
                lassign $a ax0 ay0 ax1 ay1
                lassign $b bx0 by0 bx1 by1
                if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                    set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                   [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
                    set boxes [lreplace $boxes $j $j]
                    lset boxes $i [list $union [concat $names_a $names_b]]
                    set merged 1
                    break
                }
            }
        }
    }

    set area 0.0
    foreach entry $boxes {
        lassign [lindex $entry 0] x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set unboxed [lmap name $nets {expr {[pin_box $name] eq "" ? $name : [continue]}}]
    if {$area > 0.5 * double($dx1 - $dx0) * ($dy1 - $dy0) || [llength $boxes] == 0} {
        return [list [list "" $nets]]
    }
    if {[llength $unboxed]} {
        lappend boxes [list "" $unboxed]
    }
    return $boxes
}

# Nets whose routed wires come within a micron of AREA, from the wire
# boxes that the occupancy set-up keeps (and splicing brings up to date).
proc eco::route::nets_meeting {area} {
    set slack [[block] getDbUnitsPerMicron]
    lassign $area ax0 ay0 ax1 ay1
    set ax0 [expr {$ax0 - $slack}]
    set ay0 [expr {$ay0 - $slack}]
    set ax1 [expr {$ax1 + $slack}]
    set ay1 [expr {$ay1 + $slack}]
    set found {}
    dict for {name box} $::eco::place::wire_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
            lappend found $name
        }
    }
    return $found
}

# Box around the instances and ports on a net, or "" when it has none.
proc eco::route::pin_box {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        return ""
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
        return ""
    }
    set box [lindex $boxes 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach box [lrange $boxes 1 end] {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# 1 when every instance and port on the net lies inside BOX, so that the
# net can be routed within a window.
proc eco::route::net_inside {name box} {
    set pins [pin_box $name]
    if {$pins eq ""} {
        return 0
    }
    lassign $pins x0 y0 x1 y1
    lassign $box a b c d
    return [expr {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d}]
}

proc eco::route::markers_on {markers routed} {
    set found {}
    foreach marker $markers {
        foreach name [lindex $marker 3] {
            if {$name in $routed} {
                lappend found $marker
                break
            }
        }
    }
    return $found
}

# Technology and library LEF written from the loaded database, once per
# working folder.
proc eco::route::write_libraries {folder} {
    variable lef_files
    if {[llength $lef_files] && [file exists [lindex $lef_files 0]]
            && [file dirname [lindex $lef_files 0]] eq [file join $folder lef]} {
        return $lef_files
    }
    set lef_dir [file join $folder lef]
    file mkdir $lef_dir
    set db [ord::get_db]
    set lef_files [list [file join $lef_dir tech.lef]]
    odb::write_tech_lef [ord::get_db_tech] [lindex $lef_files 0]
    set index 0
    foreach lib [$db getLibs] {
        set file [file join $lef_dir lib_[incr index].lef]
        odb::write_lef $lib $file
        lappend lef_files $file
    }
    return $lef_files
}

# One scratch session. Returns a dict of status (ok or failed), message,
# markers, neighbours (nets to release next), def_out and log.
proc eco::route::scratch_route {folder attempt lefs def_in routed dont_touch mode area} {
    variable home
    variable threads
    variable time_limit
    variable window_gcells
    set tag attempt_$attempt
    set params [dict create \
        lefs $lefs def_in $def_in def_out [file join $folder $tag.def] \
        routed [file join $folder $tag.nets] dont_touch [file join $folder dont_touch.nets] \
        layers [list $::eco::place::bottom_layer $::eco::place::top_layer] \
        threads $threads drc [file join $folder $tag.drc] \
        result [file join $folder $tag.result] mode $mode window $window_gcells \
        area $area near ""]
    if {$area ne "" && [info exists ::eco::place::wire_boxes]
            && [dict size $::eco::place::wire_boxes]} {
        dict set params near [file join $folder $tag.near]
        write_text [dict get $params near] [join [nets_meeting $area] "\n"]
    }
    write_text [dict get $params routed] [join $routed "\n"]
    write_text [dict get $params dont_touch] [join $dont_touch "\n"]
    set script [file join $folder $tag.tcl]
    write_text $script [join [list \
        [list source [file join $home place.tcl]] \
        [list source [file join $home route.tcl]] \
        [list eco::route::scratch_main $params]] "\n"]
    set log [file join $folder $tag.log]
    file delete -force [dict get $params result]
    set failed [catch {
        exec timeout $time_limit [info nameofexecutable] -no_init -no_splash -exit $script \
            > $log 2>@1
    } message]
    set result [dict create status ok message "" markers {} neighbours {} \
                    def_out [dict get $params def_out] log $log]
    if {[file exists [dict get $params result]]} {
        set result [dict merge $result [read_text [dict get $params result]]]
    } elseif {!$failed} {
        set failed 1
        set message "no result written"
    }
    if {$failed && [dict get $result status] eq "ok"} {
        dict set result status failed
        dict set result message [lindex [split $message "\n"] 0]
    }
    if {[dict get $result status] eq "ok" && ![file exists [dict get $params def_out]]} {
        dict set result status failed
        dict set result message "no routed DEF written"
    }
    return $result
}

# ---------------------------------------------------------------------------
# Scratch session
# ---------------------------------------------------------------------------

# Runs inside the scratch openroad session. Every net outside the routed
# set is made special with its shapes as special wiring, so the router
# treats it as fixed metal. The routed nets lose their old wires and are
# routed anew. Patches (RECT) are read from the DEF text because the
# wire decoder does not give their coordinates.
proc eco::route::scratch_main {params} {
    set result [dict create status ok message "" markers {} neighbours {}]
    if {[catch {scratch_steps $params} outcome]} {
        puts "scratch route failed: $outcome"
        dict set result status failed
        dict set result message $outcome
        dict set result neighbours [pin_neighbours $outcome [dict get $params window]]
    } else {
        set result [dict merge $result $outcome]
    }
    write_text [dict get $params result] $result
}

proc eco::route::scratch_steps {params} {
    set started [clock milliseconds]
    foreach lef [dict get $params lefs] {
        read_lef $lef
    }
    read_def [dict get $params def_in]
    set times [dict create read [expr {[clock milliseconds] - $started}]]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    set routed [dict create]
    foreach name [split [read_text [dict get $params routed]] "\n"] {
        if {$name ne ""} {
            dict set routed $name 1
        }
    }

    # Fillers carry no routing shapes, and thousands of them slow the cut
    remove_fillers

    # Hold every other net. In a window, nets whose wires lie elsewhere
    # (the master lists those that meet it) are held without shapes.
    set records [def_routing [dict get $params def_in] *]
    dict set times records [expr {[clock milliseconds] - $started}]
    set area [dict get $params area]
    set near ""
    if {$area ne "" && [dict get $params near] ne ""} {
        set near [dict create]
        foreach name [split [read_text [dict get $params near]] "\n"] {
            dict set near $name 1
        }
    }
    set held 0
    set dropped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set wire [$net getWire]
        if {[dict exists $routed $name]} {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            continue
        }
        set text [expr {[dict exists $records $name] ? [dict get $records $name] : ""}]
        if {$area ne "" && $text ne "" && ($near eq "" ? ![text_meets $text $area]
                                                      : ![dict exists $near $name])} {
            # nothing of it is in the window: held without shapes (deleting
            # the net instead crashes the router's instance read)
            hold_net $net ""
            incr dropped
            continue
        }
        hold_net $net $text
        incr held
    }
    puts "scratch route: [dict size $routed] nets routed, $held held, $dropped outside the window"
    dict set times held [expr {[clock milliseconds] - $started}]
    if {$area ne ""} {
        crop $block $area
    }
    dict set times hold [expr {[clock milliseconds] - $started}]

    # Route
    lassign [dict get $params layers] bottom top
    set_routing_layers -signal $bottom-$top
    set_thread_count [dict get $params threads]
    global_route -allow_congestion
    dict set times global [expr {[clock milliseconds] - $started}]
    detailed_route -output_drc [dict get $params drc] -verbose 1
    dict set times detailed [expr {[clock milliseconds] - $started}]
    write_def [dict get $params def_out]
    dict set times written [expr {[clock milliseconds] - $started}]

    # Markers and the nets around them
    set markers [read_markers $block [dict get $params drc]]
    set neighbours {}
    foreach marker $markers {
        lassign $marker type layer box nets
        foreach name $nets {
            if {![dict exists $routed $name]} {
                lappend neighbours $name
            }
        }
    }
    if {[dict get $params mode] eq "window" && [llength $markers]} {
        lappend neighbours {*}[nets_near $block [lmap marker $markers {lindex $marker 2}] \
                                   [dict get $params window]]
    }
    return [dict create markers $markers neighbours [lsort -unique $neighbours] ms $times]
}

# 1 when the box around the points of DEF routing text comes within a
# micron of AREA.
proc eco::route::text_meets {text area} {
    set slack [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $area ax0 ay0 ax1 ay1
    set ax0 [expr {$ax0 - $slack}]
    set ay0 [expr {$ay0 - $slack}]
    set ax1 [expr {$ax1 + $slack}]
    set ay1 [expr {$ay1 + $slack}]
    set xs {}
    set ys {}
    foreach {- x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)} $text] {
        if {$x ne "*"} {
            lappend xs $x
        }
        if {$y ne "*"} {
            lappend ys $y
        }
    }
    if {[llength $xs] == 0 || [llength $ys] == 0} {
        return 1
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs 0] < $ax1 && [lindex $xs end] > $ax0
                  && [lindex $ys 0] < $ay1 && [lindex $ys end] > $ay0}]
}

# Cuts the scratch design down to AREA {x0 y0 x1 y1} and shrinks the die
# to it, so that the router works on the window only and cannot leave it.
# Instances and held shapes wholly outside are deleted. An instance or
# held shape that crosses the edge is replaced by routing obstructions of
# its shapes clipped to the window: a pin outside the die stops the
# router's pin access with a crash. The supply grid is left whole, which
# the router accepts and which saves most of the time of the cut.
proc eco::route::crop {block area} {
    lassign $area ax0 ay0 ax1 ay1
    set removed 0
    set clipped 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} {
            continue
        }
        set master [$inst getMaster]
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} {
                obstruct $block $layer [eco::place::inst_box $inst \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] $area
            }
        }
        odb::dbInst_destroy $inst
        incr clipped
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set kept 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set x0 [$sbox xMin]
                set y0 [$sbox yMin]
                set x1 [$sbox xMax]
                set y1 [$sbox yMax]
                if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} {
                    odb::dbSBox_destroy $sbox
                    continue
                }
                if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} {
                    incr kept
                    continue
                }
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        obstruct $block [$box getTechLayer] \
                            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                 [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $area
                    }
                } else {
                    obstruct $block [$sbox getTechLayer] [list $x0 $y0 $x1 $y1] $area
                }
                odb::dbSBox_destroy $sbox
            }
        }
        if {$kept == 0} {
            odb::dbNet_destroy $net
        }
    }
    $block setDieArea [odb::new_Rect $ax0 $ay0 $ax1 $ay1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $ay0 || [$box yMax] > $ay1} {
            odb::dbRow_destroy $row
        }
    }
    puts "scratch route: cut down to $area, $removed instances removed, $clipped clipped"
}

proc eco::route::obstruct {block layer box area} {
    lassign $box x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    set x0 [expr {max($x0, $ax0)}]
    set y0 [expr {max($y0, $ay0)}]
    set x1 [expr {min($x1, $ax1)}]
    set y1 [expr {min($y1, $ay1)}]
    if {$layer ne "NULL" && $x1 > $x0 && $y1 > $y0} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
}

# Makes NET special, with special wiring equal to its routed shapes.
proc eco::route::hold_net {net text} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$text ne ""} {
        set swire [odb::dbSWire_create $net ROUTED]
        set rule [$net getNonDefaultRule]
        foreach statement [parse_routing $text] {
            lassign $statement type layer_name items
            set layer [$tech findLayer $layer_name]
            set width [layer_width $layer $rule]
            set last ""
            foreach item $items {
                switch -- [lindex $item 0] {
                    P {
                        set point [lrange $item 1 end]
                        if {$last ne ""} {
                            lassign [segment_rect $last $point $width] x0 y0 x1 y1
                            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
                        }
                        set last $point
                    }
                    V {
                        lassign [find_via [lindex $item 1]] kind via
                        lassign $last x y
                        odb::dbSBox_create $swire $via $x $y NONE
                        set layer [via_other_layer $via $layer]
                        set width [layer_width $layer $rule]
                        set last [list $x $y]
                    }
                    R {
                        lassign $last x y
                        lassign [lrange $item 1 4] a b c d
                        odb::dbSBox_create $swire $layer [expr {$x + $a}] [expr {$y + $b}] \
                            [expr {$x + $c}] [expr {$y + $d}] NONE
                    }
                }
            }
        }
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

proc eco::route::layer_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# Rectangle of a path segment between two points {x y ?ext?}. Each end is
# extended by its own extension, half the width by default.
proc eco::route::segment_rect {from to width} {
    set half [expr {$width / 2}]
    lassign $from x0 y0 e0
    lassign $to x1 y1 e1
    if {$e0 eq ""} {
        set e0 $half
    }
    if {$e1 eq ""} {
        set e1 $half
    }
    if {$y0 == $y1} {
        if {$x0 <= $x1} {
            return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
        }
        return [list [expr {$x1 - $e1}] [expr {$y0 - $half}] [expr {$x0 + $e0}] [expr {$y0 + $half}]]
    }
    if {$y0 <= $y1} {
        return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
    }
    return [list [expr {$x0 - $half}] [expr {$y1 - $e1}] [expr {$x0 + $half}] [expr {$y0 + $e0}]]
}

# Markers of the detailed router's report, as {type layer {x0 y0 x1 y1}
# nets}. The report gives each violation as
#   violation type: Short
#       srcs: net:n1 iterm:u1/A inst:u2
#       bbox = (x0, y0) - (x1, y1) on Layer M2
# with coordinates in microns. Marker objects cannot be read from Tcl
# (their sources come back as an opaque set), so the file is parsed.
proc eco::route::read_markers {block drc} {
    set markers {}
    if {![file exists $drc]} {
        return $markers
    }
    set units [$block getDbUnitsPerMicron]
    set type ""
    set nets {}
    foreach line [split [read_text $drc] "\n"] {
        set line [string trim $line]
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split $sources " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL"
                            && [$iterm getNet] ne "NULL"} {
                        lappend nets [[$iterm getNet] getName]
                    }
                }
            }
        } elseif {[regexp {^bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
            lappend markers [list $type $layer $box [lsort -unique $nets]]
        }
    }
    return $markers
}

# Held signal nets with special wiring inside any box grown by WINDOW
# GCells.
proc eco::route::nets_near {block boxes window} {
    set size 0
    set grid [$block getGCellGrid]
    if {$grid ne "NULL"} {
        set lines [$grid getGridX]
        if {[llength $lines] > 1} {
            set size [expr {[lindex $lines 1] - [lindex $lines 0]}]
        }
    }
    if {$size == 0} {
        set size [expr {15 * [[[ord::get_db_tech] findRoutingLayer 3] getPitch]}]
    }
    set margin [expr {$window * $size}]
    set grown [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
    set found {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set hit 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set x0 [$sbox xMin]
                set y0 [$sbox yMin]
                set x1 [$sbox xMax]
                set y1 [$sbox yMax]
                foreach box $grown {
                    lassign $box a b c d
                    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
                        set hit 1
                        break
                    }
                }
                if {$hit} {
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Nets to release when the router stopped on a pin it could not reach
# (DRT-1231 and the like): the held nets around the instances that the
# message names.
proc eco::route::pin_neighbours {message window} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach word [regexp -all -inline {[^\s,'"()]+} $message] {
        set name [string trimright $word ".:"]
        set slash [string last "/" $name]
        foreach candidate [list $name [string range $name 0 [expr {$slash - 1}]]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
    }
    if {[llength $boxes] == 0} {
        return {}
    }
    return [nets_near $block $boxes $window]
}

# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------

# Replaces the wires of NETS in the loaded database by their routing in
# DEF_FILE, and makes any via of that DEF that the database lacks.
proc eco::route::splice {def_file nets} {
    set block [block]
    set tech [ord::get_db_tech]
    copy_vias $def_file
    set records [def_routing $def_file $nets]
    variable wire_encoder
    if {![info exists wire_encoder]} {
        set wire_encoder [odb::dbWireEncoder]
    }
    set encoder $wire_encoder
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![dict exists $records $name] || [dict get $records $name] eq ""} {
            continue
        }
        set rule [$net getNonDefaultRule]
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set statements [parse_routing [dict get $records $name]]
        if {[info exists ::eco::place::wire_boxes]} {
            dict set ::eco::place::wire_boxes $name [statements_box $statements]
        }
        foreach statement $statements {
            lassign $statement type layer_name items
            set layer [$tech findLayer $layer_name]
            set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
            if {$layer_rule ne "NULL"} {
                $encoder newPath $layer $type $layer_rule
            } else {
                $encoder newPath $layer $type
            }
            foreach item $items {
                switch -- [lindex $item 0] {
                    P {
                        $encoder addPoint {*}[lrange $item 1 end]
                    }
                    V {
                        set found [find_via [lindex $item 1]]
                        if {$found eq ""} {
                            $encoder clear
                            error "ECO-0402: via [lindex $item 1] of net $name is unknown"
                        }
                        lassign $found kind via
                        if {$kind eq "tech"} {
                            $encoder addTechVia $via
                        } else {
                            $encoder addVia $via
                        }
                    }
                    R {
                        $encoder addRect {*}[lrange $item 1 4]
                    }
                }
            }
        }
        $encoder end
    }
}

proc eco::route::statements_box {statements} {
    set xs {}
    set ys {}
    foreach statement $statements {
        foreach item [lindex $statement 2] {
            if {[lindex $item 0] eq "P"} {
                lappend xs [lindex $item 1]
                lappend ys [lindex $item 2]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {0 0 -1 -1}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Vias that the scratch router made, given in the DEF's VIAS section as
# rectangles or as via rule parameters.
proc eco::route::copy_vias {def_file} {
    set block [block]
    set tech [ord::get_db_tech]
    set text [read_text $def_file]
    set start [string first "\nVIAS " $text]
    set stop [string first "\nEND VIAS" $text]
    if {$start < 0 || $stop < 0} {
        return
    }
    foreach record [split [string map {"\n    - " "\x01"} [string range $text $start $stop]] "\x01"] {
        set record [string trim [regsub -all {\s+} $record " "]]
        set name [lindex [split $record " "] 0]
        if {$name eq "" || $name eq "VIAS" || [find_via $name] ne ""} {
            continue
        }
        set via [odb::dbVia_create $block $name]
        if {[regexp {\+ VIARULE (\S+)} $record -> rule_name]} {
            set params [odb::dbViaParams]
            set rule [$tech findViaGenerateRule $rule_name]
            if {$rule ne "NULL"} {
                $via setViaGenerateRule $rule
            }
            regexp {\+ CUTSIZE (\S+) (\S+)} $record -> cut_x cut_y
            regexp {\+ LAYERS (\S+) (\S+) (\S+)} $record -> bottom cut top
            regexp {\+ CUTSPACING (\S+) (\S+)} $record -> space_x space_y
            regexp {\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)} $record -> bx by tx ty
            $params setXCutSize $cut_x
            $params setYCutSize $cut_y
            $params setBottomLayer [$tech findLayer $bottom]
            $params setCutLayer [$tech findLayer $cut]
            $params setTopLayer [$tech findLayer $top]
            $params setXCutSpacing $space_x
            $params setYCutSpacing $space_y
            $params setXBottomEnclosure $bx
            $params setYBottomEnclosure $by
            $params setXTopEnclosure $tx
            $params setYTopEnclosure $ty
            if {[regexp {\+ ROWCOL (\S+) (\S+)} $record -> rows columns]} {
                $params setNumCutRows $rows
                $params setNumCutCols $columns
            }
            if {[regexp {\+ ORIGIN (\S+) (\S+)} $record -> ox oy]} {
                $params setXOrigin $ox
                $params setYOrigin $oy
            }
            if {[regexp {\+ OFFSET (\S+) (\S+) (\S+) (\S+)} $record -> a b c d]} {
                $params setXBottomOffset $a
                $params setYBottomOffset $b
                $params setXTopOffset $c
                $params setYTopOffset $d
            }
            $via setViaParams $params
        } else {
            foreach {- layer x0 y0 x1 y1} [regexp -all -inline \
                    {\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record] {
                odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
            }
        }
    }
}
