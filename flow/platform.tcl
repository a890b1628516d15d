#!/usr/bin/env tclsh

# The seven-metal stack is the installed ASAP7 platform with every layer above
# M7, and every via, via rule, track, RC and display entry that names one,
# deleted. Nothing is added or edited, so the kit's DRC deck applies as it is.

if {![info exists env(FLOW_HOME)]} {
    puts stderr "platform: FLOW_HOME is not set"
    exit 1
}
set kit [file join $env(FLOW_HOME) platforms asap7]
set out [expr {[llength $argv] ? [lindex $argv 0] : "build/platform/asap7_m7"}]
set tech_lef lef/asap7_tech_1x_201209.lef

proc read_file {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path wb]
    puts -nonewline $channel $text
    close $channel
}

# Each block of a LEF file comes back as {kind name first last layers}.
# Property definitions end in a semicolon, so they never open a block.
proc lef_blocks {lines} {
    set blocks {}
    set open ""
    set index 0
    foreach line $lines {
        if {$open eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
                set open $name
                set first $index
                set layers {}
            }
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend layers $layer
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $open} {
            lappend blocks [list $kind $open $first $index $layers]
            set open ""
        }
        incr index
    }
    return $blocks
}

proc names_any {text words} {
    regexp "\\m([join $words |])\\M" $text
}

# The stack is built beside the old one and replaces it only once it passes
# its self-check, so flow runs that read the old one see no half-made copy.
set final $out
set out $final.new
file delete -force $out
file mkdir [file dirname $out]
file copy $kit $out

# The OpenLane set-up is another flow's, and its RC strings hold M8 and M9 in
# one quoted value that no whole-line deletion can cut, so the folder goes.
file delete -force [file join $out openlane]

# layers above M7
set lines [split [read_file [file join $kit $tech_lef]] \n]
set layers {}
foreach block [lef_blocks $lines] {
    if {[lindex $block 0] eq "LAYER"} { lappend layers [lindex $block 1] }
}
set removed [lrange $layers [expr {[lsearch -exact $layers M7] + 1}] end]
puts "platform: removing [join $removed {, }]"

# technology LEF
set dropped {}
foreach block [lef_blocks $lines] {
    lassign $block kind name first last used
    if {($kind eq "LAYER" && $name in $removed) || [names_any $used $removed]} {
        for {set index $first} {$index <= $last} {incr index} { dict set dropped $index 1 }
    }
}
set kept {}
set index 0
foreach line $lines {
    if {![dict exists $dropped $index]} { lappend kept $line }
    incr index
}
write_file [file join $out $tech_lef] [join $kept \n]

# tracks, RC, routing and grid scripts
set scripts [concat openRoad/make_tracks.tcl setRC.tcl fastroute.tcl config.mk \
    [lmap path [glob -directory [file join $kit openRoad pdn] *] { file join openRoad pdn [file tail $path] }]]
foreach path $scripts {
    set kept [lmap line [split [read_file [file join $kit $path]] \n] {
        if {[names_any $line $removed]} continue
        set line
    }]
    write_file [file join $out $path] [join $kept \n]
}

# KLayout technology: connections, symbols and layer-map items
set path KLayout/asap7.lyt
set kept {}
foreach line [split [read_file [file join $kit $path]] \n] {
    if {[string match {*<layer-map>layer_map('*} $line]} {
        foreach item [regexp -all -inline {'[^']*'} $line] {
            if {[names_any $item $removed]} {
                set line [string map [list "$item;" "" ";$item" ""] $line]
            }
        }
    } elseif {[names_any $line $removed]} {
        continue
    }
    lappend kept $line
}
write_file [file join $out $path] [join $kept \n]

# KLayout layer properties
set path KLayout/asap7.lyp
set kept {}
set block {}
foreach line [split [read_file [file join $kit $path]] \n] {
    if {[string trim $line] eq "<properties>"} {
        set block [list $line]
    } elseif {[llength $block]} {
        lappend block $line
        if {[string trim $line] eq "</properties>"} {
            if {![names_any [join $block \n] $removed]} { lappend kept {*}$block }
            set block {}
        }
    } else {
        lappend kept $line
    }
}
write_file [file join $out $path] [join $kept \n]

# The OpenRCX rules count layers by routing level, not by name, and stay
# whole. The kit's DRC deck is kept as it is, as the stack requires.

# self-check
set edited [concat [list $tech_lef KLayout/asap7.lyt KLayout/asap7.lyp] $scripts]
set failures {}

proc walk {root {prefix ""}} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory [file join $root $prefix] *]] {
        set name [file join {*}[concat $prefix [list [file tail $path]]]]
        if {[file type $path] eq "directory"} {
            lappend found {*}[walk $root $name]
        } else {
            lappend found $name
        }
    }
    return $found
}

# edits only delete
foreach path $edited {
    set before [split [read_file [file join $kit $path]] "\n;"]
    set at 0
    foreach piece [split [read_file [file join $out $path]] "\n;"] {
        while {$at < [llength $before] && [lindex $before $at] ne $piece} { incr at }
        if {$at == [llength $before]} {
            lappend failures "$path holds text that the kit's copy lacks"
            break
        }
        incr at
    }
}

# technology LEF blocks
set before [lef_blocks [split [read_file [file join $kit $tech_lef]] \n]]
set after [lef_blocks [split [read_file [file join $out $tech_lef]] \n]]
foreach kind {LAYER VIA VIARULE} {
    set total 0
    set expected {}
    foreach block $before {
        lassign $block type name first last used
        if {$type ne $kind} continue
        incr total
        if {$name ni $removed && ![names_any $used $removed]} { lappend expected $name }
    }
    set found [lmap block $after { if {[lindex $block 0] ne $kind} continue; lindex $block 1 }]
    puts [format "platform: %-7s %3d in the kit, %3d kept" $kind $total [llength $found]]
    if {$found ne $expected} {
        lappend failures "$tech_lef: $kind blocks are \{$found\}, expected \{$expected\}"
    }
}

# no removed layer named outside Liberty, GDS and the DRC deck
set expected [lmap name [walk $kit] { if {[string match openlane/* $name]} continue; set name }]
foreach name $expected {
    if {[regexp {^(lib|gds|drc)/} $name]} continue
    if {[names_any [read_file [file join $out $name]] $removed]} {
        lappend failures "$name still names a removed layer"
    }
}

# routing up to M7
if {![regexp {(?n)^export MAX_ROUTING_LAYER\s+\?=\s+M7\s*$} [read_file [file join $out config.mk]]]} {
    lappend failures "config.mk does not route up to M7"
}

# every other file as in the kit
if {[walk $out] ne $expected} {
    lappend failures "the copy's file list differs from the kit's"
}
foreach name $expected {
    if {$name in $edited} continue
    set from [file join $kit $name]
    set to [file join $out $name]
    if {[file type $from] eq "link"} {
        if {[file type $to] ne "link" || [file readlink $to] ne [file readlink $from]} {
            lappend failures "$name is not the kit's link"
        }
    } elseif {[file size $from] != [file size $to] || [read_file $from] ne [read_file $to]} {
        lappend failures "$name differs from the kit's"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts stderr "platform: FAIL $failure" }
    puts stderr "platform: $out fails its self-check, and $final is left as it was"
    exit 1
}
file delete -force $final
file rename $out $final
puts "platform: $final passes its self-check"
