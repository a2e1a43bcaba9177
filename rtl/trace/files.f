rtl/trace/pwe_trace_pkg.sv
rtl/trace/pwe_trace_capture.sv
rtl/trace/pwe_trace_bridge.sv
rtl/trace/pwe_trace.sv
