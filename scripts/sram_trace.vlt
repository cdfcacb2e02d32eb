`verilator_config
// ==========================================================================
// sram_trace.vlt : trace only the probes of sram_trace.sv
// ==========================================================================

tracing_off -file "*rtl/*"
tracing_off -file "*tb/*"
tracing_off -file "*model/*"
tracing_off -file "*asap7_icg.v"
