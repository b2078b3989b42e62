foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $env(CHECK_DB)

set failures 0
proc fail {text} {
    puts "CHECK-FAIL $text"
    incr ::failures
}

# CONSTRAINTS
# Any warning between the two markers fails the run (check_placement.sh).
if {$env(CHECK_MODE) ne "flow"} {
    set ::env(SIGNOFF_MODE) $env(CHECK_MODE)
}
puts "CHECK-SDC-BEGIN"
read_sdc $env(CHECK_SDC)
puts "CHECK-SDC-END"
check_setup -verbose -unconstrained_endpoints

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isFixed]} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "cell placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {[incr unconnected] <= 10} {
                fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "grid of [$net getName]: $message"
    }
}

puts "CHECK-FAILURES $failures"
if {$failures} {
    exit 1
}
