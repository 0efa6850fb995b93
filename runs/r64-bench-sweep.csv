test,period_ns,seed,verdict,flush_retries,undecided,maybe_inline,first_failure
workload,1.25,48,FAIL,,,,rate window start: PROMOTIONS 0 to 1 between the counter reads (message printed garbled)
workload,1.25,128,FAIL,,,,rate window end: PROMOTIONS 36 to 37 between the counter reads (message printed garbled)
workload,1,246,PASS,0,1,0,
flush,1.25,35,PASS,27,0,1,
flush,1.25,47,PASS,23,0,1,
flush,1.25,49,PASS,19,0,1,
flush,1.25,94,PASS,26,0,1,
flush,1.25,100,PASS,28,0,1,
flush,1.25,158,PASS,21,0,1,
flush,1.25,215,PASS,28,0,1,
flush,1,20,PASS,24,0,1,
flush,1,26,PASS,27,0,1,
flush,1,37,PASS,22,0,1,
flush,1,41,PASS,24,0,1,
flush,1,45,PASS,23,0,1,
flush,1,209,PASS,20,0,1,
flush,1,291,PASS,23,0,1,
flush,1,297,PASS,18,0,1,
