u_port*.event_count_q*
