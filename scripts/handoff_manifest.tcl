# Hand-off manifest

set argv [lassign $argv manifest source_dir config design]
set folder [file dirname $manifest]

# One row a file: its view, corner or mode, and the target and commit that wrote it
set rows {}
set missing 0
foreach entry $argv {
    lassign [split $entry |] name view corner
    set path [file join $folder $name]
    set stamp [file join $folder logs made $name]
    if {![file exists $path] || ![file exists $stamp]} {
        puts "manifest: FAIL, $name or its record is missing"
        incr missing
        continue
    }
    set handle [open $stamp]
    lassign [split [string trim [read $handle]] "\n"] target commit
    close $handle
    lappend rows [list $name [file size $path] $view $corner $target $commit]
}
if {$missing > 0} {
    exit 1
}

set handle [open $manifest w]
puts $handle "Hand-off of $design"
puts $handle ""
puts $handle "Layout: [file normalize $source_dir]"
puts $handle "Parasitics: extraction of the sign-off run with $config"
puts $handle "Written: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
puts $handle ""
set format "%-30s %12s  %-40s %-12s %-16s %s"
puts $handle [format $format file bytes view corner/mode target commit]
foreach row $rows {
    puts $handle [format $format {*}$row]
}
close $handle
puts "manifest: [llength $rows] files listed in $manifest"
