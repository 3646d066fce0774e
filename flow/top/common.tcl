proc read_top_liberty {} {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}

set_thread_count $::env(TOP_THREADS)
