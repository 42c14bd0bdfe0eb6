# Project procedures for every stage

set library [file dirname [info script]]
foreach name {query pins grid scan spares} {
    source [file join $library $name.tcl]
}
