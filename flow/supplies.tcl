# Supply pins

# Count the cells' supply pins and list those on no net or on another net than VDD or VSS: {pins faults}
# Every cell of the kit and both macros have one VDD pin (power) and one VSS pin (ground), so a cell whose master
# lacks either is listed too.
proc supply_faults {} {
    set pins 0
    set faults {}
    set supplies [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $supplies $name]} {
            set terms {}
            foreach mterm [$master getMTerms] {
                switch [$mterm getSigType] {
                    POWER { lappend terms [$mterm getName] VDD }
                    GROUND { lappend terms [$mterm getName] VSS }
                }
            }
            dict set supplies $name $terms
        }
        set terms [dict get $supplies $name]
        if {"VDD" ni [dict values $terms] || "VSS" ni [dict values $terms]} {
            lappend faults "[$inst getName] ($name) lacks a VDD or a VSS pin"
            continue
        }
        foreach {pin wanted} $terms {
            incr pins
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/$pin ($name) on no net"
            } elseif {[$net getName] ne $wanted} {
                lappend faults "[$inst getName]/$pin ($name) on [$net getName]"
            }
        }
    }
    return [list $pins $faults]
}

# Connect every supply pin to its net, then stop on any pin left off it
# The rules are kept in the database. The stages before the grid stage add them here, and the grid stage adds the
# same rules again, which the database keeps once. Cells made after a stage's last global_connect have their supply
# pins on no net, and check_power_grid does not see that, so every stage that adds cells ends here.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    lassign [supply_faults] pins faults
    if {$pins == 0 || [llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "supplies: $fault"
        }
        error "supplies: [llength $faults] of $pins supply pins off VDD and VSS"
    }
    puts "supplies: $pins supply pins on VDD and VSS"
}
