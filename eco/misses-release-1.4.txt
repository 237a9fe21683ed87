BENCH FAIL bist_strobe_last cycle 14785 strobe on the edge that takes the last beat under bist_mode: response to a read of register 07 expected 84000000000000000000000100000700 got 84000000000000000000000000000700
BENCH FAIL bist_strobe_last cycle 14803 strobe on the edge that takes the last beat under bist_mode: response to a read of register 04 expected 84000000000000000000000100000400 got 84000000000000000000000000000400
BENCH FAIL bist_strobe_last cycle 14804 strobe on the edge that takes the last beat under bist_mode: status_error expected 1 got 0
BENCH FAIL bist_strobe_last: 3 checks failed
