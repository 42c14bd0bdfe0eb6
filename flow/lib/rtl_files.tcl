# RTL files of one top module

# Collect the files that a module needs, following every identifier that names a file in the RTL folder
# Modules named after the top are hardened blocks, whose files are left out.
set rtl_dir [lindex $argv 0]
set top [lindex $argv 1]
set blocks [lrange $argv 2 end]

set pending [list $top]
set found [dict create]
while {[llength $pending] > 0} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set path [file join $rtl_dir $name.sv]
    if {[dict exists $found $name] || ![file exists $path] || $name in $blocks} {
        continue
    }
    dict set found $name $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach word [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]] {
        if {![dict exists $found $word] && [file exists [file join $rtl_dir $word.sv]]} {
            lappend pending $word
        }
    }
}

if {![dict exists $found $top]} {
    puts stderr "rtl_files: no file for module $top in $rtl_dir"
    exit 1
}
puts [lsort [dict values $found]]
