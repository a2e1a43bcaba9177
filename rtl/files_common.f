rtl/pkg/pwe_pkg.sv
rtl/common/pwe_reset_sync.sv
rtl/common/pwe_bit_sync.sv
rtl/common/pwe_pulse_sync.sv
rtl/common/pwe_async_fifo.sv
rtl/common/pwe_sync_fifo.sv
rtl/common/pwe_timebase.sv
