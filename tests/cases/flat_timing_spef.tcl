# Partition parasitics with one net left out

set net_name [lindex $argv 0]
set input [open [lindex $argv 1]]
set output [open [lindex $argv 2] w]

# Find the net's index in the name map, then copy every line but its D_NET section
set index ""
set skipping 0
set dropped 0
while {[gets $input line] >= 0} {
    if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> number name] && $name eq $net_name} {
        set index $number
    }
    if {$index ne "" && [regexp {^\*D_NET (\S+) } $line -> number] && $number eq $index} {
        set skipping 1
        incr dropped
    }
    if {!$skipping} {
        puts $output $line
    }
    if {$skipping && $line eq "*END"} {
        set skipping 0
    }
}
close $input
close $output
if {!$dropped} {
    puts "flat_timing_spef.tcl: no net $net_name"
    exit 1
}
puts "flat_timing_spef.tcl: left out the parasitics of $net_name ($index)"
