# Checks of the placed level that stop the flow

# constraints that match nothing
# The SDC is read with its object queries wrapped, so that a query that
# finds nothing for any one of its patterns stops the flow. After -filter or
# -of_objects the last word is no pattern and is not checked alone.
proc checked_query {query args} {
    set found [plain_$query {*}$args]
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    set has_patterns [expr {[llength $args] && ![string match -* $patterns]}]
    if {$has_patterns && [lindex $options end] ni {-filter -of_objects}} {
        foreach pattern $patterns {
            if {![llength [plain_$query {*}$options $pattern]]} { error "constraints: $query $pattern finds nothing" }
        }
    }
    if {![llength $found]} { error "constraints: $query $args finds nothing" }
    return $found
}

set queries {get_ports get_pins get_nets get_cells get_clocks}
foreach query $queries {
    rename $query plain_$query
    interp alias {} $query {} checked_query $query
}
read_sdc $build/synth/synth.sdc
foreach query $queries {
    interp alias {} $query {}
    rename plain_$query $query
}

# placed parasitics
# The level sets its wire RC before this script. The estimate follows the
# SDC, so that case analysis keeps the scan controls out of it, and comes
# before check_setup, which without parasitics warns about the partitions'
# scan inputs at the top and would stop the flow.
estimate_parasitics -placement

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.txt
set channel [open $out/check_setup.txt]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} { error "timing: constraints leave gaps, see $out/check_setup.txt" }

# open supply pins
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} { error "supply: [llength $open_supplies] pins open, such as [lrange $open_supplies 0 4]" }
