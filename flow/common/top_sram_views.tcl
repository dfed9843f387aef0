# SRAM run-time views for the top

if {$argc < 1} {
    error "usage: tclsh top_sram_views.tcl OUTDIR \[LEF ...\]"
}

set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
set extra_lefs [lrange $argv 1 end]
file mkdir $out

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Drop the address and mask pin limit, which no cell meets and which stops
# repair_design at the slow corner; the SDC sets the limit those pins get.
set source $kit/lib/${macro}_TT_1p8V_25C.lib
set dropped 0
set lines {}
foreach line [split [read_text $source] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {$dropped == 0} {
    error "no 0.04 ns max_transition found in $source"
}
set header "/* written by flow/common/top_sram_views.tcl from the kit's $macro view, $dropped pin limits dropped */"
write_text $out/${macro}_TT_1p8V_25C.lib "$header\n[join $lines \n]"
puts "top_sram_views: $out/${macro}_TT_1p8V_25C.lib ($dropped limits dropped)"

# Give every input pin an antenna gate area. Neither the SRAM LEF nor an
# abstract from write_abstract_lef has one, so check_antennas would pass
# nets into them that break the rule in the GDS.
proc annotate_lef {source target} {
    set lines {}
    set pin ""
    set annotated 0
    foreach line [split [read_text $source] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        lappend lines $line
        if {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr annotated
        }
    }
    if {$annotated == 0} {
        error "no input pin found in $source"
    }
    set text [join $lines \n]
    # ANTENNAGATEAREA needs LEF 5.5 or later.
    regsub {VERSION\s+5\.[0-4]\s*;} $text {VERSION 5.5 ;} text
    write_text $target "# written by flow/common/top_sram_views.tcl from [file tail $source], $annotated input pins annotated\n$text"
    puts "top_sram_views: $target ($annotated input pins)"
}

annotate_lef $kit/lef/$macro.lef $out/$macro.lef
foreach lef $extra_lefs {
    annotate_lef $lef $out/[file tail $lef]
}
