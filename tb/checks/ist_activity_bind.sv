// Activity dump beside the testbench
bind ist_tb ist_activity_dump u_activity ();
