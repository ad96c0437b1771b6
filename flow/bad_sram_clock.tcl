# ============================================================================
# bad_sram_clock.tcl : SRAM moved onto a gated clock, for the check
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set gated [[[$block findInst u_ingest/u_beat_gate/u_icg] findITerm GCLK] getNet]
set clock [[$block findInst u_bank0/u_mem] findITerm clk]
$clock disconnect
$clock connect $gated
write_db $::env(BAD_DB)
