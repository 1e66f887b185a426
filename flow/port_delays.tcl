# The input ports in port_delays are timed at the larger delay given there until the stage reads its
# constraints again, so that repair or recovery leaves their paths that much more slack.
foreach {port delay} $port_delays {
    set_input_delay {*}$core -max $delay [get_ports $port]
}
