# Scan flops

# Swap every flop for its scan twin before placement, so that placement and timing carry the scan cells
scan_replace

# Drive every scan enable from scan_en
# Loop each scan data pin back to its own output until the chains are stitched after global placement,
# so that no scan pin is left unconstrained and the placer sees no chain yet.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data eq "NULL"} {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    $data connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
puts "Scan flops: $scan_flops, enables on [$scan_enable getName]"

# Read the constraints afresh, because scan_replace makes new instances and leaves empty the exceptions that
# named the old ones
sta::clear_sta
source $::env(TPG_SDC_FILE)
