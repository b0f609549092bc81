# Put one clock inverter between the last link of scan chain 0 and its scan_out port, so that
# the chain is inverted once more than its flops
set port [$::block findBTerm "scan_out\[0\]"]
set link [$port getNet]
set master [[ord::get_db] findMaster CKINVDCx20_ASAP7_75t_L]
if {$port eq "NULL" || $link eq "NULL" || $master eq "NULL"} {
  error "scan_inverter: no scan_out\[0\], its net or the inverter cell"
}
set inverter [odb::dbInst_create $::block $master bad_scan_inverter]
set out [odb::dbNet_create $::block bad_scan_out_0]
$port connect $out
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $out
puts "scan_inverter: [$inverter getName] between [$link getName] and scan_out\[0\]"
