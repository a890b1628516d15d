# Scan insertion rewires the scan outputs, so the equivalence check takes them
# off both designs.

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# port list of the top
if {![regexp -indices "(?:^|\n)\\s*module\\s+$top\\s*\\(" $text header]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
set open [lindex $header 1]
set close [string first ")" $text $open]
set names [lmap name [split [string range $text $open+1 $close-1] ,] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text $open+1 $close-1 [join $kept ", "]]

# declarations, where the port may already have a wire of its own
foreach port $ports {
    set range {(?:\s+\[[^]]*\])?}
    set output "(?n)^(\\s*)output($range)\\s+$port\\s*;\n"
    set wire [regexp "(?n)^\\s*wire$range\\s+$port\\s*;" $text]
    set replacement [expr {$wire ? "" : "\\1wire\\2 $port;\n"}]
    if {[regsub $output $text $replacement text] != 1} {
        puts stderr "drop_ports: no single output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
