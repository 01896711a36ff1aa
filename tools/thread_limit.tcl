# Router session under a thread limit

# Hold every set_thread_count of the flow's script to the limit
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(PNR_THREAD_LIMIT))}]
}
set_thread_count $::env(PNR_THREAD_LIMIT)

source $::env(PNR_SCRIPT)
