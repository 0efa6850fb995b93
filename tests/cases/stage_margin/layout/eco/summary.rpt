stage eco setup_wns_ps 40.0 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0
