# ----------------------------------------------------------------------
# spef_source.tcl  Ties a SPEF to the database it was extracted from
# ----------------------------------------------------------------------

# The views stage of flow/tcl/finish.tcl writes NAME.spef.source beside
# each SPEF, with the SHA-256 of the database that it read. A check that
# reads a SPEF with a database calls spef_source_problem, which returns
# an empty string when the record names that database's content, and
# the reason otherwise. A SPEF without a record, or with the record of
# another database, belongs to another layout, whatever its file time.

proc sha256_of {path} {
    set line [exec sha256sum $path]
    if {![regexp {^([0-9a-f]{64})\s} $line -> digest]} {
        error "sha256sum $path gave '$line'"
    }
    return $digest
}

proc spef_source_problem {spef_file db_file} {
    set record_file $spef_file.source
    if {![file exists $record_file]} {
        return "$spef_file has no source record $record_file"
    }
    set file [open $record_file]
    set text [string trim [read $file]]
    close $file
    if {![regexp {^sha256 ([0-9a-f]{64}) (\S+)$} $text -> recorded source]} {
        return "$record_file: unread record '$text'"
    }
    set digest [sha256_of $db_file]
    if {$digest ne $recorded} {
        return "$spef_file was extracted from another database ($source, sha256 [string range $recorded 0 15]), not $db_file (sha256 [string range $digest 0 15])"
    }
    return ""
}
