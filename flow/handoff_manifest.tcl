# Own checks' reports into the hand-off folder, and its manifest

proc fail {message} {
    puts "CHECK FAIL hand-off: $message"
    exit 1
}

set options [dict create {*}$argv]
# A report that is missing, has no verdict or is older than what it was made
# from stops the hand-off.
foreach key {dir run commit views_log clock_logs gray_logs timestamp_logs timestamp_sources scan_chains} {
    if {![dict exists $options $key]} {
        fail "no $key given"
    }
}
set handoff_dir [dict get $options dir]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

proc stamp {path} {
    clock format [file mtime $path] -format {%Y-%m-%d %H:%M}
}

# database of the views
# The typical view session logs every file it reads, the routed database
# among them.
set views_log [dict get $options views_log]
if {![file readable $views_log] || ![regexp -line {^read (\S+\.odb)\M} [read_text $views_log] - database]} {
    fail "no database named in $views_log"
}
set database [file normalize $database]
if {![file readable $database]} {
    fail "cannot read the database $database"
}

# run
set run [dict get $options run]
set run_note ""
if {[file readable runs/runs.csv]} {
    foreach line [split [read_text runs/runs.csv] "\n"] {
        set fields [split $line ,]
        if {[lindex $fields 0] eq $run} {
            set run_note [lindex $fields end]
        }
    }
}
if {$run_note eq ""} {
    fail "run $run has no row in runs/runs.csv"
}

# reports
# Each layout report must name the views' database and be newer than it. The
# timestamp check runs on the RTL, so it must be newer than its sources.
set reports {}

proc verdicts {path} {
    set found [regexp -all -inline -line {^CHECK (?:PASS|FAIL).*$} [read_text $path]]
    if {[llength $found] == 0} {
        fail "$path holds no verdict"
    }
    return $found
}

proc collect_layout_logs {kind folder required} {
    global database handoff_dir reports
    foreach name $required {
        if {![file readable $folder/$name.log]} {
            fail "no $kind report $folder/$name.log: run make check-$kind"
        }
    }
    foreach path [lsort [glob -nocomplain -directory $folder {*_*.log}]] {
        set text [read_text $path]
        if {![regexp -line {^read (\S+\.odb)\M} $text - layout]} {
            fail "$path names no database"
        }
        if {[file normalize $layout] ne $database} {
            fail "$path was made from $layout, not from the views' database $database"
        }
        if {[file mtime $path] < [file mtime $database]} {
            fail "$path is older than $database: run make check-$kind"
        }
        set target ${kind}_[file tail $path]
        file copy -force $path $handoff_dir/$target
        file mtime $handoff_dir/$target [file mtime $path]
        lappend reports [list $target $path [verdicts $path]]
    }
}

collect_layout_logs clocks [dict get $options clock_logs] {func_slow func_typical func_fast capture_slow capture_typical capture_fast}
collect_layout_logs gray [dict get $options gray_logs] {func_slow func_typical func_fast}

set timestamp_logs [dict get $options timestamp_logs]
if {[llength $timestamp_logs] == 0} {
    fail "no timestamp report: run make check-timestamp"
}
set newest_source 0
foreach source [dict get $options timestamp_sources] {
    set newest_source [expr {max($newest_source, [file mtime $source])}]
}
foreach path $timestamp_logs {
    if {[file mtime $path] < $newest_source} {
        fail "$path is older than the RTL or bench it checks: run make check-timestamp"
    }
    set target timestamp_[file tail $path]
    file copy -force $path $handoff_dir/$target
    file mtime $handoff_dir/$target [file mtime $path]
    lappend reports [list $target $path [verdicts $path]]
}

set scan_chains [dict get $options scan_chains]
if {![file readable $scan_chains]} {
    fail "cannot read the chain list $scan_chains"
}
file copy -force $scan_chains $handoff_dir/scan_chains.txt
file mtime $handoff_dir/scan_chains.txt [file mtime $scan_chains]
set chain_lengths {}
foreach line [split [read_text $scan_chains] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s} $line - chain domain]} {
        dict incr chain_lengths "$chain $domain"
    }
}
if {[dict size $chain_lengths] == 0} {
    fail "no chains in $scan_chains"
}

foreach mode {func shift capture} {
    set path $handoff_dir/sdc_check_$mode.log
    if {![file readable $path]} {
        fail "no SDC check log $path"
    }
    lappend reports [list [file tail $path] "make handoff" [verdicts $path]]
}

# manifest
set contents {
    ponrx.gds           {layout, GDSII, with the SRAM layouts merged}
    ponrx.lef           {abstract: signal pins, VDD and VSS on TopMetal1, obstructions}
    ponrx.v             {routed netlist, fill cells left out}
    ponrx_slow.lib      {timing model, slow corner (1.08 V, 125 C)}
    ponrx_typical.lib   {timing model, typical corner (1.20 V, 25 C)}
    ponrx_fast.lib      {timing model, fast corner (1.32 V, -40 C)}
    ponrx_slow.spef     {parasitics, slow corner}
    ponrx_typical.spef  {parasitics, typical corner}
    ponrx_fast.spef     {parasitics, fast corner}
    ponrx_func.sdc      {constraints, functional mode}
    ponrx_shift.sdc     {constraints, scan shift mode}
    ponrx_capture.sdc   {constraints, scan capture mode}
    scan_chains.txt     {scan chains in shift order, one flop a line}
    spares.txt          {spare cells: instance, cell, lower-left corner in um, region, use (unused, or function,lane)}
}

set manifest [open $handoff_dir/MANIFEST.txt w]
puts $manifest "ponrx hand-off"
puts $manifest ""
puts $manifest "assembled by make handoff at commit [dict get $options commit], [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
puts $manifest "run $run: $run_note"
puts $manifest "database $database"
puts $manifest "    sha256 [sha256 $database], written [stamp $database]"
puts $manifest ""
puts $manifest "Views and layout"
puts $manifest ""
dict for {name content} $contents {
    set path $handoff_dir/$name
    if {![file readable $path]} {
        close $manifest
        fail "no $name in $handoff_dir"
    }
    puts $manifest [format "%-20s %s" $name $content]
    puts $manifest [format "%-20s sha256 %s, written %s" "" [sha256 $path] [stamp $path]]
}
puts $manifest ""
puts $manifest "Scan chains"
puts $manifest ""
dict for {chain length} $chain_lengths {
    puts $manifest [format "chain %-10s %5d flops" $chain $length]
}
puts $manifest ""
puts $manifest "Reports"
puts $manifest ""
set failed_reports 0
foreach report $reports {
    lassign $report name source found
    puts $manifest [format "%-28s from %s, written %s" $name $source [stamp $handoff_dir/$name]]
    foreach verdict $found {
        puts $manifest "    $verdict"
        if {[string match {CHECK FAIL*} $verdict]} {
            incr failed_reports
        }
    }
}
close $manifest

puts "hand-off in $handoff_dir: [dict size $contents] views, [llength $reports] reports, manifest MANIFEST.txt"
if {$failed_reports > 0} {
    puts "note: $failed_reports verdicts in the collected reports are CHECK FAIL, see MANIFEST.txt"
}
