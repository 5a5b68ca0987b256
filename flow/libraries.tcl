# -----------------------------------------------------------------------------
# libraries.tcl
# Thread count and Liberty views by corner
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

define_corners slow fast

foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}

foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
