# One mode's hand-off SDC in plain sta, at every corner

source [file dirname [info script]]/settings.tcl

set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set mode $::env(HANDOFF_MODE)
set sdc $handoff_dir/ponrx_$mode.sdc
set corners {slow typical fast}

proc fail {message} {
    puts "CHECK FAIL hand-off SDC: $message"
    exit 1
}

foreach file [list $sdc $handoff_dir/ponrx.v] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# An SDC that sources a file or calls a helper proc reads only where that
# file is installed, so it is refused before the timer sees it.
set text [read [set channel [open $sdc]]]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
    fail "$sdc sources another file"
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $handoff_dir/ponrx.v
link_design ponrx
foreach corner $corners {
    set spef $handoff_dir/ponrx_$corner.spef
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
    read_spef -corner $corner $spef
}

# The timer only warns on a name that matches nothing, so every message of
# the read counts as a failure.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    puts $messages
}
if {$failed} {
    fail "$sdc stops with: $error"
}
if {$messages ne ""} {
    fail "$sdc gives [llength [split $messages "\n"]] messages"
}

puts "read $sdc: [llength [all_clocks]] clocks, no messages"
foreach corner $corners {
    puts "$mode $corner"
    report_checks -scenes $corner -path_delay min_max -format summary
}
check_setup -verbose
puts "CHECK PASS hand-off SDC $mode"
