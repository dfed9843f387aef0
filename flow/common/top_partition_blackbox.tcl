# Partition black box for top synthesis

if {$argc != 2} {
    error "usage: tclsh top_partition_blackbox.tcl RTL OUTFILE"
}
lassign $argv source target

set channel [open $source r]
set text [read $channel]
close $channel

# Keep the port list of the module header and drop the parameters, since
# the top instantiates the partition without an override
set start [string first "module tpg_partition" $text]
set open [string first ") (" $text $start]
set close [string first ");" $text $open]
if {$start < 0 || $open < 0 || $close < 0} {
    error "no tpg_partition header with parameters and ports in $source"
}
set ports [string range $text [expr {$open + 3}] [expr {$close - 1}]]
set count [regexp -all {(input|output)\s+logic} $ports]
if {$count == 0} {
    error "no ports in the tpg_partition header of $source"
}

file mkdir [file dirname $target]
set channel [open $target.tmp w]
puts $channel "// written by flow/common/top_partition_blackbox.tcl from [file tail $source]"
puts $channel "(* blackbox *)"
puts $channel "module tpg_partition ($ports);"
puts $channel "endmodule"
close $channel
file rename -force $target.tmp $target
puts "top_partition_blackbox: $target ($count port declarations)"
