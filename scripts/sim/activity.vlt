`verilator_config
// Macro internals stay out of the activity file. Their pins are nets of the design.
tracing_off -file "*macros/*"
