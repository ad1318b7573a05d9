# ============================================================================
# holdproof.tcl         Unfixable-hold proof and exact simplex
# ============================================================================

namespace eval ::eco::holdproof {
    namespace eval q {}
    namespace eval lp {
        namespace path ::eco::holdproof
    }

    # delay cells in one chain at one point
    variable chain_limit 8
}

# ----------------------------------------------------------------------------
# Exact rationals
# ----------------------------------------------------------------------------

# A rational is a list {numerator denominator} of Tcl integers, which are
# arbitrary precision, so the simplex below never rounds.

proc ::eco::holdproof::q::gcd {a b} {
    set a [expr {abs($a)}]
    set b [expr {abs($b)}]
    while {$b != 0} {
        set t [expr {$a % $b}]
        set a $b
        set b $t
    }
    return $a
}

proc ::eco::holdproof::q::norm {n d} {
    if {$d == 0} {
        error "holdproof: division by zero"
    }
    if {$d < 0} {
        set n [expr {-$n}]
        set d [expr {-$d}]
    }
    if {$n == 0} {
        return {0 1}
    }
    set g [gcd $n $d]
    return [list [expr {$n / $g}] [expr {$d / $g}]]
}

# Decimal strings are read exactly. Doubles are first printed with six
# decimals, which is far below the resolution of any timing figure.
proc ::eco::holdproof::q::from {value} {
    if {[llength $value] == 2 && [string is entier -strict [lindex $value 0]]
            && [string is entier -strict [lindex $value 1]]} {
        return [norm {*}$value]
    }
    set text [string trim $value]
    if {![regexp {^([+-]?)(\d*)(?:\.(\d*))?(?:[eE]([+-]?\d+))?$} $text -> sign whole fraction exponent]
            || ($whole eq "" && $fraction eq "")} {
        if {[string is double -strict $text] && ![string match -nocase *n* $text]} {
            return [from [format %.6f $text]]
        }
        error "holdproof: not a finite number: $value"
    }
    set digits [string trimleft "$whole$fraction" 0]
    if {$digits eq ""} {
        set digits 0
    }
    set scale [string length $fraction]
    if {$exponent ne ""} {
        set scale [expr {$scale - [scan $exponent %d]}]
    }
    set n [expr {$sign eq "-" ? -$digits : $digits}]
    if {$scale >= 0} {
        return [norm $n [expr {10 ** $scale}]]
    }
    return [norm [expr {$n * 10 ** (-$scale)}] 1]
}

proc ::eco::holdproof::q::add {a b} {
    lassign $a n1 d1
    lassign $b n2 d2
    return [norm [expr {$n1 * $d2 + $n2 * $d1}] [expr {$d1 * $d2}]]
}

proc ::eco::holdproof::q::sub {a b} {
    lassign $a n1 d1
    lassign $b n2 d2
    return [norm [expr {$n1 * $d2 - $n2 * $d1}] [expr {$d1 * $d2}]]
}

proc ::eco::holdproof::q::mul {a b} {
    lassign $a n1 d1
    lassign $b n2 d2
    return [norm [expr {$n1 * $n2}] [expr {$d1 * $d2}]]
}

proc ::eco::holdproof::q::div {a b} {
    lassign $a n1 d1
    lassign $b n2 d2
    return [norm [expr {$n1 * $d2}] [expr {$d1 * $n2}]]
}

proc ::eco::holdproof::q::neg {a} {
    return [list [expr {-[lindex $a 0]}] [lindex $a 1]]
}

proc ::eco::holdproof::q::sign {a} {
    set n [lindex $a 0]
    return [expr {$n > 0 ? 1 : ($n < 0 ? -1 : 0)}]
}

proc ::eco::holdproof::q::cmp {a b} {
    return [sign [sub $a $b]]
}

proc ::eco::holdproof::q::max {a b} {
    return [expr {[cmp $a $b] >= 0 ? $a : $b}]
}

proc ::eco::holdproof::q::double {a} {
    lassign $a n d
    return [expr {double($n) / double($d)}]
}

proc ::eco::holdproof::q::text {a {digits 3}} {
    lassign $a n d
    if {$d == 1} {
        return $n
    }
    return [format %.${digits}f [double $a]]
}

# ----------------------------------------------------------------------------
# Floating point with the same interface
# ----------------------------------------------------------------------------

namespace eval ::eco::holdproof::f {
    variable tolerance 1e-9
}

proc ::eco::holdproof::f::from {value} {
    if {[llength $value] == 2} {
        lassign $value n d
        return [expr {double($n) / double($d)}]
    }
    return [expr {double($value)}]
}

proc ::eco::holdproof::f::add {a b} { return [expr {$a + $b}] }
proc ::eco::holdproof::f::sub {a b} { return [expr {$a - $b}] }
proc ::eco::holdproof::f::mul {a b} { return [expr {$a * $b}] }
proc ::eco::holdproof::f::div {a b} { return [expr {$a / $b}] }
proc ::eco::holdproof::f::neg {a}   { return [expr {-$a}] }
proc ::eco::holdproof::f::double {a} { return $a }

proc ::eco::holdproof::f::sign {a} {
    variable tolerance
    return [expr {$a > $tolerance ? 1 : ($a < -$tolerance ? -1 : 0)}]
}

proc ::eco::holdproof::f::cmp {a b} {
    return [sign [expr {$a - $b}]]
}

# ----------------------------------------------------------------------------
# Simplex
# ----------------------------------------------------------------------------

# Solves max c.x subject to A x <= b, x >= 0 in slack form, with Bland's
# rule so that degenerate programs terminate. Variables are 1..n, slacks
# n+1..n+m, the auxiliary variable of phase one is 0. Rows are sparse dicts.
# An infeasible program returns the multipliers read from the duals of
# phase one. ARITH is q (exact) or f (floating point); only exact answers
# are checked here.

proc ::eco::holdproof::lp::pivot {ar leave enter} {
    upvar 1 N N B B A A b b c c v v
    set pivot_row [dict get $A($leave) $enter]

    set new_row [dict create]
    dict for {j a} $A($leave) {
        if {$j != $enter} {
            dict set new_row $j [${ar}::div $a $pivot_row]
        }
    }
    dict set new_row $leave [${ar}::div [${ar}::from 1] $pivot_row]
    set b($enter) [${ar}::div $b($leave) $pivot_row]
    set A($enter) $new_row

    foreach i $B {
        if {$i == $leave || ![dict exists $A($i) $enter]} {
            continue
        }
        set factor [dict get $A($i) $enter]
        set row [dict remove $A($i) $enter]
        set b($i) [${ar}::sub $b($i) [${ar}::mul $factor $b($enter)]]
        dict for {j a} $new_row {
            set term [${ar}::mul $factor $a]
            if {[dict exists $row $j]} {
                set value [${ar}::sub [dict get $row $j] $term]
            } else {
                set value [${ar}::neg $term]
            }
            if {[${ar}::sign $value] == 0} {
                dict unset row $j
            } else {
                dict set row $j $value
            }
        }
        set A($i) $row
    }

    if {[dict exists $c $enter]} {
        set factor [dict get $c $enter]
        set c [dict remove $c $enter]
        set v [${ar}::add $v [${ar}::mul $factor $b($enter)]]
        dict for {j a} $new_row {
            set term [${ar}::mul $factor $a]
            if {[dict exists $c $j]} {
                set value [${ar}::sub [dict get $c $j] $term]
            } else {
                set value [${ar}::neg $term]
            }
            if {[${ar}::sign $value] == 0} {
                dict unset c $j
            } else {
                dict set c $j $value
            }
        }
    }

    unset A($leave) b($leave)
    set N [lsort -integer [lreplace $N [lsearch -exact $N $enter] [lsearch -exact $N $enter] $leave]]
    set B [lsort -integer [lreplace $B [lsearch -exact $B $leave] [lsearch -exact $B $leave] $enter]]
}

# Returns optimal, unbounded or limit, and counts pivots in the caller.
proc ::eco::holdproof::lp::iterate {ar limit} {
    upvar 1 N N B B A A b b c c v v pivots pivots
    while {1} {
        set enter ""
        foreach j $N {
            if {[dict exists $c $j] && [${ar}::sign [dict get $c $j]] > 0} {
                set enter $j
                break
            }
        }
        if {$enter eq ""} {
            return optimal
        }
        set leave ""
        set best ""
        foreach i $B {
            if {![dict exists $A($i) $enter]} {
                continue
            }
            set a [dict get $A($i) $enter]
            if {[${ar}::sign $a] <= 0} {
                continue
            }
            set ratio [${ar}::div $b($i) $a]
            if {$best eq "" || [${ar}::cmp $ratio $best] < 0} {
                set best $ratio
                set leave $i
            }
        }
        if {$leave eq ""} {
            return unbounded
        }
        if {$pivots >= $limit} {
            return limit
        }
        pivot $ar $leave $enter
        incr pivots
    }
}

# objective: dict var -> number; rows: list of {coefficient-dict rhs}, all
# in the form of ARITH
proc ::eco::holdproof::lp::solve {nvars objective rows {ar q} {limit 100000}} {
    set m [llength $rows]
    set N {}
    set B {}
    set v [${ar}::from 0]
    set pivots 0
    for {set j 1} {$j <= $nvars} {incr j} {
        lappend N $j
    }

    set least ""
    set least_row ""
    set i 0
    foreach row $rows {
        incr i
        lassign $row coefficients rhs
        set slack [expr {$nvars + $i}]
        lappend B $slack
        set A($slack) [dict create]
        dict for {j a} $coefficients {
            if {$j < 1 || $j > $nvars} {
                error "holdproof: row $i names variable $j of $nvars"
            }
            if {[${ar}::sign $a] != 0} {
                dict set A($slack) $j $a
            }
        }
        set b($slack) $rhs
        if {$least eq "" || [${ar}::cmp $rhs $least] < 0} {
            set least $rhs
            set least_row $slack
        }
    }

    # phase one
    if {$m > 0 && [${ar}::sign $least] < 0} {
        foreach i $B {
            dict set A($i) 0 [${ar}::from -1]
        }
        set N [linsert $N 0 0]
        set c [dict create 0 [${ar}::from -1]]
        pivot $ar $least_row 0
        incr pivots
        if {[iterate $ar $limit] eq "limit"} {
            return [dict create status limit pivots $pivots]
        }
        if {[${ar}::sign $v] < 0} {
            set certificate [dict create]
            for {set i 1} {$i <= $m} {incr i} {
                set slack [expr {$nvars + $i}]
                if {[lsearch -exact $N $slack] >= 0 && [dict exists $c $slack]} {
                    set y [${ar}::neg [dict get $c $slack]]
                    if {[${ar}::sign $y] > 0} {
                        dict set certificate $i $y
                    }
                }
            }
            return [dict create status infeasible certificate $certificate pivots $pivots]
        }
        if {[lsearch -exact $B 0] >= 0} {
            set enter ""
            dict for {j a} $A(0) {
                if {[${ar}::sign $a] != 0} {
                    set enter $j
                    break
                }
            }
            if {$enter eq ""} {
                unset A(0) b(0)
                set B [lsearch -all -inline -not -exact $B 0]
            } else {
                pivot $ar 0 $enter
                incr pivots
            }
        }
        set N [lsearch -all -inline -not -exact $N 0]
        foreach i $B {
            dict unset A($i) 0
        }
    }

    # phase two, objective in terms of the nonbasic variables
    set c [dict create]
    set v [${ar}::from 0]
    dict for {j cj} $objective {
        if {[${ar}::sign $cj] == 0} {
            continue
        }
        if {[lsearch -exact $B $j] >= 0} {
            set v [${ar}::add $v [${ar}::mul $cj $b($j)]]
            dict for {k a} $A($j) {
                set term [${ar}::neg [${ar}::mul $cj $a]]
                if {[dict exists $c $k]} {
                    set term [${ar}::add [dict get $c $k] $term]
                }
                dict set c $k $term
            }
        } else {
            set term $cj
            if {[dict exists $c $j]} {
                set term [${ar}::add [dict get $c $j] $term]
            }
            dict set c $j $term
        }
    }
    dict for {k a} $c {
        if {[${ar}::sign $a] == 0} {
            dict unset c $k
        }
    }
    set status [iterate $ar $limit]

    set x [dict create]
    for {set j 1} {$j <= $nvars} {incr j} {
        dict set x $j [expr {[lsearch -exact $B $j] >= 0 ? $b($j) : [${ar}::from 0]}]
    }
    return [dict create status $status x $x value $v pivots $pivots]
}

# Exact solve with its answer checked.
proc ::eco::holdproof::lp::exact {nvars objective rows {limit 100000}} {
    set result [solve $nvars $objective $rows q $limit]
    if {[dict get $result status] ne "limit"} {
        check $nvars $rows $result
    }
    return $result
}

# Floating-point solve. An infeasible answer becomes an exact certificate:
# the multipliers are read as rationals, any variable that they leave with
# a negative combined coefficient is lifted by its bound row, and the result
# is checked exactly. When that fails the exact simplex decides.
proc ::eco::holdproof::lp::fast {nvars objective rows bound_rows {limit 2000}} {
    set float_rows {}
    foreach row $rows {
        lassign $row coefficients rhs
        set converted [dict create]
        dict for {j a} $coefficients {
            dict set converted $j [f::from $a]
        }
        lappend float_rows [list $converted [f::from $rhs]]
    }
    set float_objective [dict create]
    dict for {j a} $objective {
        dict set float_objective $j [f::from $a]
    }
    set result [solve $nvars $float_objective $float_rows f $limit]
    switch -- [dict get $result status] {
        infeasible {
            set certificate [dict create]
            dict for {i y} [dict get $result certificate] {
                dict set certificate $i [q::from [format %.12e $y]]
            }
            set combined [dict create]
            dict for {i y} $certificate {
                dict for {j a} [lindex $rows [expr {$i - 1}] 0] {
                    set term [q::mul $y $a]
                    if {[dict exists $combined $j]} {
                        set term [q::add [dict get $combined $j] $term]
                    }
                    dict set combined $j $term
                }
            }
            set repaired 1
            dict for {j a} $combined {
                if {[q::sign $a] >= 0} {
                    continue
                }
                if {![dict exists $bound_rows $j]} {
                    set repaired 0
                    break
                }
                set k [dict get $bound_rows $j]
                set lift [q::neg $a]
                if {[dict exists $certificate $k]} {
                    set lift [q::add [dict get $certificate $k] $lift]
                }
                dict set certificate $k $lift
            }
            set answer [dict create status infeasible certificate $certificate                 pivots [dict get $result pivots] solver float]
            if {$repaired && ![catch {check $nvars $rows $answer}]} {
                return $answer
            }
        }
        optimal - unbounded {
            set x [dict get $result x]
            set feasible 1
            foreach row $float_rows {
                lassign $row coefficients rhs
                set sum 0.0
                dict for {j a} $coefficients {
                    set sum [expr {$sum + $a * [dict get $x $j]}]
                }
                if {$sum > $rhs + 1e-6 * max(1.0, abs($rhs))} {
                    set feasible 0
                    break
                }
            }
            if {$feasible} {
                set exact_x [dict create]
                dict for {j value} $x {
                    dict set exact_x $j [q::from [format %.12e [expr {max(0.0, $value)}]]]
                }
                set value [q::from [format %.12e [dict get $result value]]]
                return [dict create status [dict get $result status] x $exact_x value $value \
                    pivots [dict get $result pivots] solver float]
            }
        }
    }
    set result [exact $nvars $objective $rows 500]
    dict set result solver exact
    return $result
}

# Exact check of a solution or of a Farkas certificate. A failure here is a
# defect of the solver, so it raises an error instead of answering.
proc ::eco::holdproof::lp::check {nvars rows result} {
    if {[dict get $result status] eq "infeasible"} {
        set certificate [dict get $result certificate]
        set combined [dict create]
        set total {0 1}
        dict for {i y} $certificate {
            if {[q::sign $y] < 0} {
                error "holdproof: negative multiplier on row $i"
            }
            lassign [lindex $rows [expr {$i - 1}]] coefficients rhs
            set total [q::add $total [q::mul $y $rhs]]
            dict for {j a} $coefficients {
                set term [q::mul $y $a]
                if {[dict exists $combined $j]} {
                    set term [q::add [dict get $combined $j] $term]
                }
                dict set combined $j $term
            }
        }
        dict for {j a} $combined {
            if {[q::sign $a] < 0} {
                error "holdproof: certificate leaves variable $j negative"
            }
        }
        if {[q::sign $total] >= 0} {
            error "holdproof: certificate does not reach a contradiction"
        }
        return
    }
    set x [dict get $result x]
    dict for {j value} $x {
        if {[q::sign $value] < 0} {
            error "holdproof: variable $j negative in the solution"
        }
    }
    if {[dict get $result status] ne "optimal"} {
        return
    }
    set i 0
    foreach row $rows {
        incr i
        lassign $row coefficients rhs
        set sum {0 1}
        dict for {j a} $coefficients {
            set sum [q::add $sum [q::mul $a [dict get $x $j]]]
        }
        if {[q::cmp $sum $rhs] > 0} {
            error "holdproof: solution breaks row $i"
        }
    }
}

# Named front end. Variables are {name upper}, constraints are
# {name sense coefficients rhs} with sense <= or >= and coefficients a dict
# name -> number. Every variable is non-negative and bounded above.
proc ::eco::holdproof::lp::program {variables constraints {maximize {}} {method fast}} {
    set index [dict create]
    set names {}
    set rows {}
    set row_names {}
    foreach variable $variables {
        lassign $variable name upper
        if {[dict exists $index $name]} {
            error "holdproof: variable $name given twice"
        }
        lappend names $name
        dict set index $name [llength $names]
    }
    set bound_rows [dict create]
    foreach variable $variables {
        lassign $variable name upper
        if {$upper ne "" && $upper ne "inf"} {
            lappend rows [list [dict create [dict get $index $name] {1 1}] [q::from $upper]]
            lappend row_names [list bound $name]
            dict set bound_rows [dict get $index $name] [llength $rows]
        }
    }
    foreach constraint $constraints {
        lassign $constraint name sense coefficients rhs
        set row [dict create]
        set flip [expr {$sense eq ">="}]
        if {!$flip && $sense ne "<="} {
            error "holdproof: sense $sense of $name"
        }
        dict for {variable a} $coefficients {
            if {![dict exists $index $variable]} {
                error "holdproof: $name names unknown variable $variable"
            }
            set a [q::from $a]
            if {$flip} {
                set a [q::neg $a]
            }
            set j [dict get $index $variable]
            if {[dict exists $row $j]} {
                set a [q::add [dict get $row $j] $a]
            }
            dict set row $j $a
        }
        set rhs [q::from $rhs]
        lappend rows [list $row [expr {$flip ? [q::neg $rhs] : $rhs}]]
        lappend row_names [list constraint $name]
    }
    set objective [dict create]
    dict for {variable a} $maximize {
        dict set objective [dict get $index $variable] [q::from $a]
    }

    if {$method eq "exact"} {
        set result [exact [llength $names] $objective $rows]
        dict set result solver exact
    } else {
        set result [fast [llength $names] $objective $rows $bound_rows]
    }

    set answer [dict create status [dict get $result status] pivots [dict get $result pivots] \
        rows [llength $rows] solver [dict get $result solver]]
    if {[dict get $result status] eq "limit"} {
        return $answer
    }
    if {[dict get $result status] eq "infeasible"} {
        set multipliers {}
        dict for {i y} [dict get $result certificate] {
            lassign [lindex $row_names [expr {$i - 1}]] kind name
            lappend multipliers [list $kind $name $y]
        }
        dict set answer certificate $multipliers
        set residual {0 1}
        dict for {i y} [dict get $result certificate] {
            set residual [q::add $residual [q::mul $y [lindex $rows [expr {$i - 1}] 1]]]
        }
        dict set answer residual $residual
    } else {
        set solution [dict create]
        dict for {j value} [dict get $result x] {
            dict set solution [lindex $names [expr {$j - 1}]] $value
        }
        dict set answer x $solution
        dict set answer value [dict get $result value]
    }
    return $answer
}

# ----------------------------------------------------------------------------
# Proof of one endpoint
# ----------------------------------------------------------------------------

# The case is a dict:
#   endpoint   pin
#   ratio      smallest slow-to-fast delay ratio of delay cells and slower twins
#   paths      name -> {type hold|setup scene S deficit D | slack S
#                       points {..} stages {..}}; a hold path may carry its
#                       own setup slack as own_setup {scene S ..} or as
#                       own_setup_slack S against every slow scene
#   points     name -> {pin P upper U gain {scene k ..} cost {scene k ..}}
#              delay added at P, in ps of the reference fast scene; gain and
#              cost are the factors to other fast and slow scenes
#   options    name -> {stage I master M kind slow|fast delta {scene ps ..}}
#              delta is the change of the stage delay, negative when faster
#   dont_touch list of {object reason} met on the violating paths
# Every figure is in ps.

proc ::eco::holdproof::prove {case} {
    set endpoint [dict get $case endpoint]
    set paths [dict get $case paths]
    set points [expr {[dict exists $case points] ? [dict get $case points] : {}}]
    set options [expr {[dict exists $case options] ? [dict get $case options] : {}}]
    set result [dict create endpoint $endpoint]

    # no admissible point
    set slowdowns 0
    dict for {name option} $options {
        if {[dict get $option kind] eq "slow"} {
            incr slowdowns
        }
    }
    if {[dict size $points] == 0 && $slowdowns == 0} {
        set objects {}
        if {[dict exists $case dont_touch]} {
            set objects [dict get $case dont_touch]
        }
        dict set result verdict no_point
        dict set result reason NO_ADMISSIBLE_POINT
        dict set result dont_touch $objects
        dict set result figures [format_no_point $endpoint $objects]
        dict set result summary "no admissible point: [join [lmap object $objects {lindex $object 0}] {, }]"
        return $result
    }

    # first test
    set test [first_test $case]
    dict set result first_test $test
    if {[dict get $test run] && [dict get $test unfixable]} {
        dict set result verdict unfixable
        dict set result reason UNFIXABLE_HOLD
        dict set result figures [format_test $endpoint $test]
        dict set result summary [format "first test: S %.3f < r*D - speed-up %.3f ps (D %.3f, r %.3f)" \
            [dict get $test limit] [dict get $test bound] [dict get $test D] [dict get $test r]]
        return $result
    }

    # linear program over every admissible point
    lassign [build $case] variables constraints setup_rows
    set program [lp::program $variables $constraints]
    dict set result lp [dict create variables [llength $variables] rows [dict get $program rows] \
        pivots [dict get $program pivots] status [dict get $program status] solver [dict get $program solver]]
    if {[dict get $program status] eq "limit"} {
        dict set result verdict unproven
        dict set result reason ""
        dict set result figures "endpoint $endpoint: program not solved within its pivot limit"
        return $result
    }
    if {[dict get $program status] eq "infeasible"} {
        dict set result verdict unfixable
        dict set result reason UNFIXABLE_HOLD
        dict set result certificate [dict get $program certificate]
        dict set result residual [dict get $program residual]
        dict set result figures [format_certificate $endpoint $test $program $constraints]
        dict set result summary [format "program of %d points and %d options infeasible, certificate sums to 0 <= %s" \
            [dict size [dict get $case points]] [dict size $options] [q::text [dict get $program residual]]]
        return $result
    }

    # Fixable. The plan keeps the most setup headroom, with delay cells
    # alone where they suffice, because every Vt change is one more edit
    # whose effect the program only approximates.
    set plan [dict get $program x]
    set headroom ""
    if {[llength $setup_rows] > 0} {
        lappend variables [list __headroom inf]
        set widened {}
        set points_only {}
        foreach constraint $constraints {
            lassign $constraint name sense coefficients rhs
            if {[lsearch -exact $setup_rows $name] >= 0} {
                dict set coefficients __headroom 1
            }
            lappend widened [list $name $sense $coefficients $rhs]
        }
        foreach variable $variables {
            if {[string match option:* [lindex $variable 0]]} {
                lappend points_only [list "no [lindex $variable 0]" <= [dict create [lindex $variable 0] 1] 0]
            }
        }
        set best [lp::program $variables [concat $widened $points_only] {__headroom 1}]
        if {[dict get $best status] ne "optimal"} {
            set best [lp::program $variables $widened {__headroom 1}]
        }
        if {[dict get $best status] eq "optimal"} {
            set plan [dict remove [dict get $best x] __headroom]
            set headroom [dict get $best x __headroom]
        }
    }
    dict set result verdict fixable
    dict set result plan [plan_figures $plan]
    if {$headroom ne ""} {
        dict set result headroom [q::double $headroom]
    }
    dict set result figures [format_plan $endpoint $test $plan $headroom]
    return $result
}

# S < r*D - sum of max(0, u_s - r*u_f), for the violating path of the
# largest deficit, tried against each slow scene of its own setup slack. S is
# limited below at zero, because the acceptance rule lets a hold edit leave
# a setup path no worse than it was.
proc ::eco::holdproof::first_test {case} {
    set worst ""
    dict for {name path} [dict get $case paths] {
        if {[dict get $path type] ne "hold"} {
            continue
        }
        if {$worst eq "" || [dict get $path deficit] > [dict get $worst deficit]} {
            set worst $path
            dict set worst name $name
        }
    }
    # a single own setup slack counts against every slow scene of the case
    if {$worst ne "" && ![dict exists $worst own_setup] && [dict exists $worst own_setup_slack]} {
        set own [dict create]
        dict for {name path} [dict get $case paths] {
            if {[dict get $path type] eq "setup"} {
                dict set own [dict get $path scene] [dict get $worst own_setup_slack]
            }
        }
        if {[dict size $own] == 0} {
            dict set own "" [dict get $worst own_setup_slack]
        }
        dict set worst own_setup $own
    }
    if {$worst eq "" || ![dict exists $worst own_setup] || [dict size [dict get $worst own_setup]] == 0
            || ![dict exists $case ratio]} {
        return [dict create run 0 unfixable 0 note "no own setup slack of the violating path"]
    }

    set ratio [q::from [dict get $case ratio]]
    set deficit [q::from [dict get $worst deficit]]
    set fast_scene [dict get $worst scene]
    set stages [dict get $worst stages]
    set options [expr {[dict exists $case options] ? [dict get $case options] : {}}]

    set answer ""
    dict for {slow_scene own_slack} [dict get $worst own_setup] {
        set slack [q::from $own_slack]
        set allowance [q::max $slack {0 1}]

        # best speed-up of each stage on the path
        set credit [dict create]
        dict for {name option} $options {
            if {[dict get $option kind] ne "fast" || [lsearch -exact $stages [dict get $option stage]] < 0} {
                continue
            }
            set stage [dict get $option stage]
            set saved_slow [saving $option $slow_scene]
            set saved_fast [saving $option $fast_scene]
            set term [q::max [q::sub $saved_slow [q::mul $ratio $saved_fast]] {0 1}]
            if {![dict exists $credit $stage] || [q::cmp $term [lindex [dict get $credit $stage] 0]] > 0} {
                dict set credit $stage [list $term $name [q::double $saved_slow] [q::double $saved_fast]]
            }
        }
        set sum {0 1}
        set terms {}
        dict for {stage entry} $credit {
            lassign $entry term name saved_slow saved_fast
            set sum [q::add $sum $term]
            lappend terms [list $stage [dict get $options $name master] $saved_slow $saved_fast [q::double $term]]
        }
        set bound [q::sub [q::mul $ratio $deficit] $sum]
        set gap [q::sub $bound $allowance]
        if {$answer eq "" || [q::cmp $gap [dict get $answer gap]] > 0} {
            set answer [dict create run 1 unfixable [expr {[q::sign $gap] > 0}] gap $gap \
                path [dict get $worst name] scene $fast_scene slow_scene $slow_scene \
                D [q::double $deficit] S [q::double $slack] limit [q::double $allowance] \
                r [q::double $ratio] speedup [q::double $sum] bound [q::double $bound] terms $terms]
        }
    }
    dict set answer gap [q::double [dict get $answer gap]]
    return $answer
}

# Delay that an option saves in one scene, positive when faster.
proc ::eco::holdproof::saving {option scene} {
    if {![dict exists $option delta $scene]} {
        return {0 1}
    }
    return [q::neg [q::from [dict get $option delta $scene]]]
}

# Figures snapped to a grid of 0.1 fs, up or down. The program rounds every
# figure in the direction that makes a fix easier, so that it stays a
# relaxation of the exact figures and its infeasibility still proves them.
proc ::eco::holdproof::snap {value direction} {
    set scaled [expr {double($value) * 10000.0}]
    set whole [expr {$direction eq "up" ? ceil($scaled - 1e-9) : floor($scaled + 1e-9)}]
    return [q::norm [expr {entier($whole)}] 10000]
}

# Variables and rows of the program. Hold rows ask each violating path for
# its deficit in its fast scene. Setup rows hold each setup path within
# max(0, slack) of added delay in its slow scene.
proc ::eco::holdproof::build {case} {
    set points [expr {[dict exists $case points] ? [dict get $case points] : {}}]
    set options [expr {[dict exists $case options] ? [dict get $case options] : {}}]
    set variables {}
    set constraints {}
    set setup_rows {}

    dict for {name point} $points {
        set upper inf
        if {[dict exists $point upper]} {
            set upper [snap [dict get $point upper] up]
        }
        lappend variables [list point:$name $upper]
    }
    set by_stage [dict create]
    dict for {name option} $options {
        lappend variables [list option:$name 1]
        dict lappend by_stage [dict get $option stage] option:$name
    }

    # one master for each cell
    dict for {stage names} $by_stage {
        if {[llength $names] > 1} {
            set coefficients [dict create]
            foreach name $names {
                dict set coefficients $name 1
            }
            lappend constraints [list "one master $stage" <= $coefficients 1]
        }
    }

    dict for {name path} [dict get $case paths] {
        set scene [dict get $path scene]
        set hold [expr {[dict get $path type] eq "hold"}]
        set direction [expr {$hold ? "up" : "down"}]
        set coefficients [dict create]
        foreach point [dict get $path points] {
            if {![dict exists $points $point]} {
                continue
            }
            set factor 1
            set table [expr {[dict get $path type] eq "hold" ? "gain" : "cost"}]
            if {[dict exists $points $point $table $scene]} {
                set factor [dict get $points $point $table $scene]
            } elseif {$table eq "cost"} {
                set factor [dict get $case ratio]
            }
            dict set coefficients point:$point [snap $factor $direction]
        }
        dict for {option_name option} $options {
            if {[lsearch -exact [dict get $path stages] [dict get $option stage]] < 0} {
                continue
            }
            if {[dict exists $option delta $scene]} {
                dict set coefficients option:$option_name [snap [dict get $option delta $scene] $direction]
            }
        }
        if {$hold} {
            lappend constraints [list "hold $name" >= $coefficients [snap [dict get $path deficit] down]]
        } else {
            set slack [dict get $path slack]
            set allowance [snap [expr {$slack > 0 ? $slack : 0}] up]
            lappend constraints [list "setup $name" <= $coefficients $allowance]
            lappend setup_rows "setup $name"
        }
    }
    return [list $variables $constraints $setup_rows]
}

proc ::eco::holdproof::plan_figures {plan} {
    set figures {}
    dict for {name value} $plan {
        if {[q::sign $value] != 0} {
            lappend figures $name [q::double $value]
        }
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Figures for the report
# ----------------------------------------------------------------------------

proc ::eco::holdproof::format_test {endpoint test} {
    set lines [list "endpoint $endpoint: first test, path [dict get $test path],\
        [dict get $test scene] against [dict get $test slow_scene]"]
    lappend lines [format "  D %.3f ps  S %.3f ps  limit %.3f ps  r %.3f" \
        [dict get $test D] [dict get $test S] [dict get $test limit] [dict get $test r]]
    foreach term [dict get $test terms] {
        lassign $term stage master slow fast credit
        lappend lines [format "  speed-up %s to %s saves %.3f ps slow, %.3f ps fast, credit %.3f ps" \
            $stage $master $slow $fast $credit]
    }
    lappend lines [format "  limit %.3f < r*D - speed-up = %.3f ps, so no delay fits" \
        [dict get $test limit] [dict get $test bound]]
    return [join $lines \n]
}

proc ::eco::holdproof::format_certificate {endpoint test program constraints} {
    set lines [list "endpoint $endpoint: program infeasible"]
    if {[dict get $test run]} {
        lappend lines [format "  first test passed: limit %.3f >= r*D - speed-up = %.3f ps" \
            [dict get $test limit] [dict get $test bound]]
    }
    set rows [dict create]
    foreach constraint $constraints {
        dict set rows [lindex $constraint 0] $constraint
    }
    foreach multiplier [dict get $program certificate] {
        lassign $multiplier kind name y
        if {$kind eq "bound"} {
            lappend lines [format "  %-10s x %s <= bound" [q::text $y] $name]
        } else {
            lassign [dict get $rows $name] - sense coefficients rhs
            set terms {}
            dict for {variable a} $coefficients {
                lappend terms "$a*$variable"
            }
            lappend lines [format "  %-10s x %s: %s %s %s" [q::text $y] $name [join $terms " + "] $sense $rhs]
        }
    }
    lappend lines [format "  the weighted sum gives 0 <= %s" [q::text [dict get $program residual]]]
    return [join $lines \n]
}

proc ::eco::holdproof::format_plan {endpoint test plan headroom} {
    set lines [list "endpoint $endpoint: fixable"]
    dict for {name value} $plan {
        if {[q::sign $value] != 0} {
            lappend lines [format "  %-40s %.3f" $name [q::double $value]]
        }
    }
    if {$headroom ne ""} {
        lappend lines [format "  least setup headroom %.3f ps" [q::double $headroom]]
    }
    return [join $lines \n]
}

proc ::eco::holdproof::format_no_point {endpoint objects} {
    set lines [list "endpoint $endpoint: no admissible point"]
    foreach object $objects {
        lassign $object name reason
        lappend lines "  $name ($reason)"
    }
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Case of one endpoint from the scenes
# ----------------------------------------------------------------------------

# Admissible points are the input pins on the violating paths whose nets are
# not dont-touch; a delay cell there adds delay in ps of the reference fast
# scene, scaled to other scenes by the measured delay cells (largest factor
# for the fast scenes, smallest for the slow ones, so that the program is a
# relaxation). Options are the Vt twins and larger sizes of the cells on the
# paths, each measured by a trial in every scene.
proc ::eco::holdproof::gather {endpoint} {
    variable chain_limit
    set fast [::eco::repair::scenes fast]
    set slow [::eco::repair::scenes slow]
    set reference [lindex $fast 0]
    set cells $::eco::repair::cells
    set case [dict create endpoint $endpoint paths {} points {} options {} dont_touch {}]

    # violating paths
    set table [::eco::repair::slacks [list $endpoint]]
    set hold_paths {}
    foreach scene $fast {
        set slack [::eco::repair::slack_of $table $scene $endpoint hold]
        if {$slack >= 0} {
            continue
        }
        set stages [::eco::repair::path $scene $endpoint hold]
        dict set case paths hold:$scene [dict create type hold scene $scene deficit [expr {-$slack}] \
            points {} stages {}]
        lappend hold_paths hold:$scene $stages
    }
    if {[llength $hold_paths] == 0} {
        return $case
    }

    # points and stages
    set instances {}
    set dont_touch {}
    foreach {name stages} $hold_paths {
        set points {}
        set path_instances {}
        foreach stage $stages {
            set pin [dict get $stage pin]
            set inst [::eco::repair::db::pin_inst $pin]
            if {$inst eq ""} {
                continue
            }
            if {[::eco::repair::db::pin_is_input $pin]} {
                set net [::eco::repair::db::pin_net $pin]
                set why [::eco::repair::dont_touch_net $net]
                if {$why ne ""} {
                    lappend dont_touch [list $net $why]
                } else {
                    lappend points $pin
                    dict set case points $pin [dict create pin $pin]
                }
            } elseif {$inst ni $path_instances} {
                lappend path_instances $inst
            }
        }
        dict set case paths $name points $points
        dict set case paths $name stages $path_instances
        foreach inst $path_instances {
            if {$inst ni $instances} {
                lappend instances $inst
            }
        }
    }

    # delay cell factors
    set ratio ""
    set largest 0.0
    set gain [dict create]
    set cost [dict create]
    dict for {master entry} $cells {
        set base [dict get $entry delay]
        if {$base <= 0} {
            continue
        }
        set largest [expr {max($largest, $base)}]
        foreach scene $fast {
            set factor [expr {[dict get $entry early $scene] / $base}]
            if {![dict exists $gain $scene] || $factor > [dict get $gain $scene]} {
                dict set gain $scene $factor
            }
        }
        foreach scene $slow {
            set factor [expr {[dict get $entry late $scene] / $base}]
            if {![dict exists $cost $scene] || $factor < [dict get $cost $scene]} {
                dict set cost $scene $factor
            }
            if {$ratio eq "" || $factor < $ratio} {
                set ratio $factor
            }
        }
    }
    dict for {name point} [dict get $case points] {
        dict set case points $name [dict merge $point [dict create upper [expr {$chain_limit * $largest}] \
            gain $gain cost $cost]]
    }

    # options, measured by trial
    set option_pins [list $endpoint]
    set outputs [dict create]
    foreach inst $instances {
        set why [::eco::repair::dont_touch_inst $inst]
        set master [::eco::repair::db::inst_master $inst]
        if {$why ne ""} {
            lappend dont_touch [list $inst $why]
            continue
        }
        set output ""
        foreach entry [::eco::repair::db::inst_pins $inst] {
            if {[lindex $entry 1] eq "OUTPUT"} {
                set output [lindex $entry 0]
                break
            }
        }
        dict set outputs $inst $output
        lappend option_pins $output
    }
    set before [::eco::repair::slacks $option_pins]
    set slowdowns 0
    dict for {inst output} $outputs {
        set master [::eco::repair::db::inst_master $inst]
        set choices [::eco::repair::catalog::twins $master]
        if {![::eco::repair::on_dont_touch_net $inst]} {
            lappend choices {*}[::eco::repair::catalog::upsizes $master]
        }
        foreach to [lsort -unique $choices] {
            set line [list resize -inst $inst -from $master -to $to]
            set after [::eco::repair::trial $line [list $endpoint $output]]
            set delta [dict create]
            foreach scene $fast {
                dict set delta $scene [expr {[::eco::repair::slack_of $after $scene $endpoint hold]
                    - [::eco::repair::slack_of $before $scene $endpoint hold]}]
            }
            foreach scene $slow {
                dict set delta $scene [expr {[::eco::repair::slack_of $before $scene $output setup]
                    - [::eco::repair::slack_of $after $scene $output setup]}]
            }
            set fast_change [dict get $delta $reference]
            if {abs($fast_change) < 1e-6 && [tcl::mathfunc::max 0 {*}[dict values $delta]] < 1e-6} {
                continue
            }
            set kind [expr {$fast_change > 0 ? "slow" : "fast"}]
            if {$kind eq "slow"} {
                incr slowdowns
                foreach scene $slow {
                    set factor [expr {[dict get $delta $scene] / $fast_change}]
                    if {$ratio eq "" || $factor < $ratio} {
                        set ratio $factor
                    }
                }
            }
            dict set case options $inst:$to [dict create stage $inst master $to kind $kind delta $delta]
        }
        if {$slowdowns == 0 && [llength [::eco::repair::catalog::twins $master]] == 0} {
            lappend dont_touch [list $inst "no slower twin"]
        }
    }
    if {$ratio ne ""} {
        dict set case ratio $ratio
    }
    dict set case dont_touch [lsort -unique $dont_touch]

    # setup rows: the endpoint's own worst path, and the worst path through
    # each point and each option's cell, at each slow scene
    set point_pins [dict keys [dict get $case points]]
    set setup [::eco::repair::slacks [concat [list $endpoint] $point_pins [dict values $outputs]] $slow]
    set option_stages {}
    dict for {name option} [dict get $case options] {
        lappend option_stages [dict get $option stage]
    }
    set option_stages [lsort -unique $option_stages]
    set own [dict create]
    foreach scene $slow {
        set stages [::eco::repair::path $scene $endpoint setup]
        set pins {}
        set insts {}
        foreach stage $stages {
            lappend pins [dict get $stage pin]
            lappend insts [::eco::repair::db::pin_inst [dict get $stage pin]]
        }
        set own_points {}
        foreach pin $point_pins {
            if {$pin in $pins} {
                lappend own_points $pin
            }
        }
        set own_stages {}
        foreach inst $option_stages {
            if {$inst in $insts} {
                lappend own_stages $inst
            }
        }
        set slack [::eco::repair::slack_of $setup $scene $endpoint setup]
        dict set case paths own:$scene [dict create type setup scene $scene slack $slack \
            points $own_points stages $own_stages]

        # the worst setup path is the violating path's own only when it holds
        # every point and stage of it, and only then feeds the first test
        if {[llength $own_points] == [llength $point_pins] && [llength $own_stages] == [llength $option_stages]} {
            dict set own $scene $slack
        }
        foreach pin $point_pins {
            set stages_through {}
            set inst [::eco::repair::db::pin_inst $pin]
            lassign [::eco::repair::db::net_pins [::eco::repair::db::pin_net $pin]] drivers
            set around [list $inst]
            foreach driver $drivers {
                lappend around [::eco::repair::db::pin_inst $driver]
            }
            foreach candidate $around {
                if {$candidate in $option_stages && $candidate ni $stages_through} {
                    lappend stages_through $candidate
                }
            }
            dict set case paths point:$scene:$pin [dict create type setup scene $scene \
                slack [::eco::repair::slack_of $setup $scene $pin setup] points [list $pin] stages $stages_through]
        }
        dict for {inst output} $outputs {
            if {$inst in $option_stages} {
                dict set case paths stage:$scene:$inst [dict create type setup scene $scene \
                    slack [::eco::repair::slack_of $setup $scene $output setup] points {} stages [list $inst]]
            }
        }
    }
    if {[dict size $own]} {
        dict for {name path} [dict get $case paths] {
            if {[dict get $path type] eq "hold"} {
                dict set case paths $name own_setup $own
            }
        }
    }
    return $case
}
