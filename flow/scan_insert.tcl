# every flop becomes its scan twin, with the scan enable on the port; the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+_\d+)$} [$master getName] -> prefix enable kind]} continue
    if {$enable eq ""} { set scan_master [[ord::get_db] findMaster ${prefix}s$kind] } else { set scan_master [[ord::get_db] findMaster ${prefix}se$kind] }
    if {$scan_master eq "NULL"} { error "no scan twin for [$master getName] ([$inst getName])" }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr replaced
}
puts "scan flops: $replaced"
