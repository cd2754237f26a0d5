# A copy of a routed database with one spare gate's dont_touch cleared
read_db $::env(SPARE_DB)
set inst [[ord::get_db_block] findInst spare_core_0_nand2_0]
$inst setDoNotTouch 0
write_db $::env(SPARE_BAD_DB)
