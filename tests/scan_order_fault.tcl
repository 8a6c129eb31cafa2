# Scan order check on a planted fault

read_db $::env(SCAN_ORDER_DB)
set block [ord::get_db_block]
source flow/common/scan_order.tcl
order_scan_chains $block
