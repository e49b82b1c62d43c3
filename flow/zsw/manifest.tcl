# ----------------------------------------------------------------------
# manifest.tcl  Manifest of one revision's hand-off views
# ----------------------------------------------------------------------

proc fail {message} {
    puts stderr "manifest: $message"
    exit 1
}

lassign $argv revision source_dir root output
set views [lrange $argv 4 end]
if {$output eq "" || ![llength $views]} {
    fail "usage: manifest.tcl REVISION SOURCE_DIR ROOT OUTPUT VIEW..."
}

proc relative {path} {
    set root [string trimright $::root /]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# ----------------------------------------------------------------------
# Commit and source database
# ----------------------------------------------------------------------

if {[catch {exec git -C $root rev-parse HEAD} commit]} {
    fail "no commit: $commit"
}
set changes [exec git -C $root status --porcelain --untracked-files=no]
set state [expr {$changes eq "" ? "clean" : "with uncommitted changes"}]

set database $source_dir/6_finish/zsw.odb
set merged $source_dir/6_finish/zsw.gds
foreach path [list $database $merged] {
    if {![file exists $path]} { fail "$path is missing" }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set rows {}
foreach path $views {
    if {![file exists $path] || [file size $path] == 0} {
        fail "view $path is missing or empty"
    }
    set name [file tail $path]
    set corner ""
    regexp {_(ss_[^.]+|tt_[^.]+|ff_[^.]+)\.} $name -> corner
    switch -glob -- $name {
        *.gds   { set view Layout;      set source "[relative $merged], the final DEF merged with the kit's layouts" }
        *.lef   { set view Abstract;    set source [relative $database] }
        *.v     { set view Netlist;     set source [relative $database] }
        *.lib   { set view Timing;      set source "[relative $database], extracted at $corner, mode func" }
        *.spef  { set view Parasitics;  set source "[relative $database], extracted at $corner" }
        *.sdc   { set view Constraints; set source "constraints/[string range $name 0 end-4].sdc as read on [relative $database]" }
        default { fail "no view kind for $name" }
    }
    lappend rows [list $view $name [file size $path] [sha256 $path] $source]
}

set channel [open $output w]
puts $channel "ZSW hand-off views, revision $revision"
puts $channel ""
puts $channel [format "%-10s %s (%s)" Commit $commit $state]
puts $channel [format "%-10s %s" Database "[relative $database] ([sha256 $database])"]
puts $channel ""
puts $channel [format "%-12s %-24s %12s  %-64s  %s" View File Bytes SHA-256 Source]
foreach row $rows {
    lassign $row view name size hash source
    puts $channel [format "%-12s %-24s %12d  %-64s  %s" $view $name $size $hash $source]
}
close $channel
