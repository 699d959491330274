# Supply connection check

# Read the layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
    puts "check_supply: FAIL cannot read $::env(CHECK_DEF)"
    exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

# Check the supply nets
set supply_nets {}
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
    }
    lappend supply_nets [$net getName]
    set shapes 0
    foreach swire [$net getSWires] {
        incr shapes [llength [$swire getWires]]
    }
    set pins [llength [$net getBTerms]]
    if {$shapes == 0 || $pins == 0} {
        puts "check_supply: FAIL net [$net getName] ($kind): $shapes grid shapes, $pins supply pins"
        incr failures
    } else {
        puts "check_supply: PASS net [$net getName] ($kind): $shapes grid shapes, $pins supply pins"
    }
}
if {[llength $supply_nets] < 2} {
    puts "check_supply: FAIL supply nets: found [llength $supply_nets] ($supply_nets), need power and ground"
    incr failures
}

# Check every supply pin of every instance
set checked 0
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 10} {
                puts "check_supply: FAIL [$inst getName]/[[$iterm getMTerm] getName] ($kind) is not on a $kind net"
            }
        }
    }
}
if {$checked == 0} {
    puts "check_supply: FAIL no supply pins found on any instance"
    incr failures
} elseif {$open > 0} {
    puts "check_supply: FAIL $open of $checked instance supply pins unconnected"
    incr failures
} else {
    puts "check_supply: PASS instance supply pins: $checked of $checked connected"
}

if {$failures > 0} {
    puts "check_supply: $failures failed"
    exit 1
}
puts "check_supply: PASS"
exit 0
