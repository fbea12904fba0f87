set database $::env(DB)
set limit 24
set patterns {*window* *sigma*}

read_db $database
set block [ord::get_db_block]

# WINDOW AND SIGMA REGISTERS
set checked 0
set worst 0
set worst_name ""
set failures {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    incr checked
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads > $worst} {
            set worst $loads
            set worst_name $name
        }
        if {$loads > $limit} {
            lappend failures "$name drives $loads loads"
        }
    }
}

if {$checked == 0} {
    puts "check_fanout: FAIL no register matches $patterns in $database"
    exit 1
}
puts "check_fanout: $checked window and sigma registers, worst $worst loads ($worst_name), limit $limit"
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "check_fanout: FAIL $failure"
    }
    puts "check_fanout: FAIL [llength $failures] registers over the limit"
    exit 1
}
puts "check_fanout: PASS"
