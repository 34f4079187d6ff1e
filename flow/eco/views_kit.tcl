# Kit views by corner for the hand-off views

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $kit/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}
set_thread_count $::env(THREADS)

# Cell and SRAM Liberty by corner
# Cells are read at the platform's revision and SRAMs from the kit, as flow/kit.tcl reads them. The typical corner
# is listed here because flow/kit.tcl stays as release 1.1 built it, with slow and fast only.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}

proc read_corner_views {corner} {
    global corner_views platform_dir sram_dir macro_masters
    if {![dict exists $corner_views $corner]} {
        error "views: no Liberty listed for corner '$corner'"
    }
    lassign [dict get $corner_views $corner] stdcell_view macro_view
    define_corners $corner
    read_liberty -corner $corner $platform_dir/lib/$stdcell_view.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $sram_dir/lib/$master$macro_view.lib
    }
}

# Proc to read a mode's constraints with some commands held back
# The held calls are returned, so that a script can make them later. A warning from the reader stops the script,
# since a constraint that matches nothing leaves the view wrong.
proc read_mode_constraints {file held_commands} {
    set ::held_calls {}
    foreach command $held_commands {
        rename $command ${command}_held
        proc $command {args} "lappend ::held_calls \[list [list $command] {*}\$args\]"
    }
    set teed [expr {[info commands utl::teeStringBegin] ne ""}]
    if {$teed} {
        utl::teeStringBegin
    } else {
        sta::redirect_string_begin
    }
    set failed [catch {read_sdc $file} message]
    set log [expr {$teed ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
    foreach command $held_commands {
        rename $command {}
        rename ${command}_held $command
    }
    if {!$teed} {
        puts -nonewline $log
    }
    if {$failed} {
        error "views: $file: $message"
    }
    set warnings [regexp -all -inline -line {^(\[WARNING STA-\d+\]|Warning).*} $log]
    if {[llength $warnings]} {
        error "views: $file gives [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    puts "views: read $file, held back [llength $::held_calls] calls of [join $held_commands {, }]"
    return $::held_calls
}
