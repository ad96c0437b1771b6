# ============================================================================
# strict_sdc.tcl : read constraints, stopping on unmatched names
# ============================================================================

# OpenSTA only warns when a pattern matches nothing, and the constraint is
# then silently dropped. While the file is read those warnings are errors.
proc read_strict_sdc {file} {
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            utl::error FLW 930 "[info script]: $message"
        }
        ::sta::sta_warn_lenient $id $message
    }
    try {
        uplevel #0 [list source $file]
    } finally {
        rename ::sta::sta_warn {}
        rename ::sta::sta_warn_lenient ::sta::sta_warn
    }
}
