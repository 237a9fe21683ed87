BENCH FAIL strobe_window cycle 10433 step 1, full rate, strobe on E + 1: status_busy during a step expected 1 got 0
BENCH FAIL strobe_window cycle 10434 step 1, full rate, strobe on E + 1: the strobe was not accepted
BENCH FAIL strobe_window cycle 41910 step 6, behind a write to another page, strobe on E + 1: status_busy during a step expected 1 got 0
BENCH FAIL strobe_window cycle 41911 step 6, behind a write to another page, strobe on E + 1: the strobe was not accepted
BENCH FAIL strobe_window cycle 73427 step 11, behind a held read, strobe on E + 1: status_busy during a step expected 1 got 0
BENCH FAIL strobe_window cycle 73428 step 11, behind a held read, strobe on E + 1: the strobe was not accepted
BENCH FAIL strobe_window cycle 104911 step 16, after a write to the step's page, strobe on E + 1: status_busy during a step expected 1 got 0
BENCH FAIL strobe_window cycle 104912 step 16, after a write to the step's page, strobe on E + 1: the strobe was not accepted
BENCH FAIL strobe_window cycle 111233 step 17, after a write to the step's page, strobe on E + 2: status_busy during a step expected 1 got 0
BENCH FAIL strobe_window cycle 111234 step 17, after a write to the step's page, strobe on E + 2: the strobe was not accepted
BENCH FAIL strobe_window: 10 checks failed
BENCH FAIL config cycle 71241 clear counters during a solve: header of step 9 expected 81000000000000073955200000000600 got 81000000000000003955200000000600
BENCH FAIL config: 1 checks failed
