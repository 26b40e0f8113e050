# Turns output ports of a netlist's top module into inner wires, for the
# equivalence check of a design whose reference lacks them.
# tclsh drop_outputs.tcl IN.v OUT.v TOP PORT..

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set output {}
set header 0
set names {}
foreach line $lines {
    if {[regexp "^module $top \\((.*)$" $line -> rest]} {
        set header 1
        set line $rest
    }
    if {$header} {
        set closing [regexp {\);\s*$} $line]
        foreach name [split [string map {");" "" "," " "} $line]] {
            if {$name ne "" && $name ni $ports} {
                lappend names $name
            }
        }
        if {$closing} {
            lappend output "module $top ([join $names ",\n    "]);"
            set header 0
        }
        continue
    }
    foreach port $ports {
        if {[regexp "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+(\\S+);" $line -> indent range name] && $name eq $port} {
            set line "${indent}wire$range $name;"
        }
    }
    lappend output $line
}

set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
