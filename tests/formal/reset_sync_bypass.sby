[tasks]
design
fault

[options]
mode prove

[engines]
smtbmc yices

[script]
design: read -formal reset_sync.sv reset_sync_bypass.sv
fault: read -formal reset_sync_stage_in_test_mode.sv reset_sync_bypass.sv
prep -top reset_sync_bypass
async2sync

[files]
design: rtl/common/reset_sync.sv
fault: tests/cases/formal/reset_sync_stage_in_test_mode.sv
tests/formal/reset_sync_bypass.sv
