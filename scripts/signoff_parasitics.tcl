# Sign-off parasitics for the hand-off

package require json

lassign $argv run_dir layout_def out_prefix corners
if {$run_dir eq "" || $layout_def eq "" || $out_prefix eq "" || $corners eq ""} {
    puts stderr "usage: tclsh signoff_parasitics.tcl RUN_DIR LAYOUT_DEF OUT_PREFIX CORNERS"
    exit 2
}
set report_file $run_dir/report.json
if {![file readable $report_file]} {
    puts "parasitics: FAIL, the sign-off run left no $report_file"
    exit 1
}
set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle

# Check that the extraction passed
set status missing
if {[dict exists $report checks parasitics status]} {
    set status [dict get $report checks parasitics status]
}
if {$status ne "pass"} {
    puts "parasitics: FAIL, the sign-off's parasitics check reads '$status' in $report_file"
    exit 1
}

# Check that the run extracted the layout that is handed off. The sign-off reads the DEF that its
# configuration names, so a configuration of another layout shows here.
set inputs {}
if {[dict exists $report inputs]} {
    set inputs [dict get $report inputs]
}
set defs [lsearch -all -inline -glob [dict keys $inputs] *.def]
if {[llength $defs] != 1} {
    puts "parasitics: FAIL, the sign-off run names [llength $defs] DEF files as inputs ($defs), not one"
    exit 1
}
set run_def [lindex $defs 0]
set run_hash [dict get $inputs $run_def]
set layout_hash [lindex [exec sha256sum $layout_def] 0]
if {$run_hash ne $layout_hash} {
    puts "parasitics: FAIL, the sign-off run extracted $run_def, which differs from $layout_def;\
        give HANDOFF_CONFIG the configuration of that layout"
    exit 1
}
puts "parasitics: the sign-off run extracted $run_def, equal to $layout_def"

# Copy each corner's file under the hand-off's name
foreach corner $corners {
    set source $run_dir/parasitics/[string toupper $corner].spef
    if {![file readable $source]} {
        puts "parasitics: FAIL, the sign-off run wrote no $source"
        exit 1
    }
    file copy -force $source ${out_prefix}_$corner.spef
    puts "parasitics: $corner from $source"
}
