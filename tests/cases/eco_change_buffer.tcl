# Example change for the ECO stage: a buffer in front of B_MEN of u_sram_main.u_ram, left for the
# stage to place

set macro [$block findInst u_sram_main.u_ram]
if {$macro eq "NULL"} {
  error "no instance u_sram_main.u_ram"
}
set pin [$macro findITerm B_MEN]
set enable_net [$pin getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_case_buffer]
set buffered_net [odb::dbNet_create $block eco_case_b_men]
$pin disconnect
$pin connect $buffered_net
[$buffer findITerm A] connect $enable_net
[$buffer findITerm X] connect $buffered_net
puts "buffer eco_case_buffer on [$enable_net getName] in front of u_sram_main.u_ram/B_MEN"
