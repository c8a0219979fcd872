# Release 3.0's loader for the own checks: load_layout.tcl with the cell Liberty that CHECK_LIBERTY names

# The own checks of older releases read the kit's cell Liberty, while the
# flow and sign-off's timing read the flow's copy, an older revision with
# other pin capacitances. Release 3.0 runs its clock and Gray checks once
# on each. With CHECK_LIBERTY=flow the kit's cell file is swapped for the
# flow's file of the same name as load_layout.tcl reads it, so that the
# rest of the session is loaded exactly as in older releases.
if {![info exists ::env(CHECK_LIBERTY)] || $::env(CHECK_LIBERTY) ni {kit flow}} {
    puts "CHECK FAIL CHECK_LIBERTY must be kit or flow"
    exit 1
}
set cell_liberty $::env(CHECK_LIBERTY)
set cell_liberty_files {}

rename read_liberty kit_read_liberty
proc read_liberty {args} {
    global cell_liberty cell_liberty_files
    set path [lindex $args end]
    if {[string match {*/sg13g2_stdcell_*.lib} $path]} {
        if {$cell_liberty eq "flow"} {
            set path $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $path]
        }
        if {![file readable $path]} {
            puts "CHECK FAIL cannot read $path"
            exit 1
        }
        lappend cell_liberty_files $path
    }
    uplevel 1 [list kit_read_liberty {*}[lrange $args 0 end-1] $path]
}

source [file dirname [info script]]/load_layout.tcl

rename read_liberty {}
rename kit_read_liberty read_liberty

# revision read
if {[llength $cell_liberty_files] != 1} {
    check_fail "the loader read [llength $cell_liberty_files] cell Liberty files, not one"
}
set cell_liberty_file [lindex $cell_liberty_files 0]
set channel [open $cell_liberty_file]
set head [read $channel 4096]
close $channel
if {![regexp {revision *: *"\$Revision: *([0-9.]+)} $head - cell_liberty_revision]} {
    check_fail "no revision in $cell_liberty_file"
}
puts "liberty $cell_liberty revision $cell_liberty_revision, $cell_liberty_file"
