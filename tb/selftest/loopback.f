rtl/common/pwe_reset_sync.sv
tb/selftest/loopback_top.sv
