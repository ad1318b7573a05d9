# ===========================================================================
# repair_dont_touch.tcl   repair on minitile edits no dont-touch object
# ===========================================================================
# timeout: 1800

set case_dir [unit::case minitile]

# Runs one repair round on the case and keeps the surviving edits.
set lines {}
unit::test repair_round_runs {
  unit::tool
  unit::need eco_load eco_repair eco_close eco::log::surviving
  set code [catch {
    eco_load -config $case_dir/config.tcl
    eco_repair
    set ::lines [eco::log::surviving]
  } message]
  if {$code} {
    catch {eco_close}
    error "repair on minitile failed: [unit::one_line $message]"
  }
  unit::check {[llength $::lines] > 0} "repair made edits on a case with violations"
}

# Every edit that touches a dont-touch object must be a resize to a twin.
unit::test only_vt_twins_on_dont_touch_objects {
  unit::check {$::lines ne ""} "edits from the repair round"
  unit::need eco::dont_touch::inst eco::dont_touch::net eco::dont_touch::twins
  foreach line $::lines {
    set verb [lindex $line 0]
    set inst [unit::edit_option $line -inst]
    switch -- $verb {
      resize {
        if {[eco::dont_touch::inst $inst] ne ""} {
          error "dont-touch instance resized: $line"
        }
        set from [unit::edit_option $line -from]
        set to [unit::edit_option $line -to]
        foreach iterm [[unit::inst $inst] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && $net ne "" && [eco::dont_touch::net [$net getName]] ne ""} {
            unit::check {$to in [eco::dont_touch::twins $from]} "cell on dont-touch net [$net getName] only swapped to a twin: $line"
          }
        }
      }
      buffer {
        set net [unit::edit_option $line -net]
        unit::equal [eco::dont_touch::net $net] "" "dont-touch reason of the buffered net in '$line'"
      }
      clone {
        set driver [unit::edit_option $line -of]
        unit::equal [eco::dont_touch::inst $driver] "" "dont-touch reason of the cloned driver in '$line'"
      }
      swap_pins - place - diode {
        if {$inst ne "" && [unit::inst_exists $inst]} {
          unit::equal [eco::dont_touch::inst $inst] "" "dont-touch reason of the instance in '$line'"
        }
      }
    }
  }
}

unit::test close_scenes {
  unit::tool
  eco_close
}
