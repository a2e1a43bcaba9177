rtl/engine/pwe_engine_pkg.sv
rtl/engine/pwe_engine.sv
