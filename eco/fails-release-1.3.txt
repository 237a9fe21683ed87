BENCH FAIL bist_strobe cycle 14918 no new step data, strobe on R - 1: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 14972 no new step data, strobe on R - 1: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000100000700
BENCH FAIL bist_strobe cycle 14990 no new step data, strobe on R - 1: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 14991 no new step data, strobe on R - 1: status_error expected 0 got 1
BENCH FAIL bist_strobe cycle 15023 no new step data, strobe on R: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 15076 no new step data, strobe on R: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000100000700
BENCH FAIL bist_strobe cycle 15094 no new step data, strobe on R: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 15095 no new step data, strobe on R: status_error expected 0 got 1
BENCH FAIL bist_strobe cycle 15147 no new step data, strobe on R + 20: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 15180 no new step data, strobe on R + 20: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000100000700
BENCH FAIL bist_strobe cycle 15198 no new step data, strobe on R + 20: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 15199 no new step data, strobe on R + 20: status_error expected 0 got 1
BENCH FAIL bist_strobe cycle 15269 no new step data, strobe on F - 1: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 15284 no new step data, strobe on F - 1: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000100000700
BENCH FAIL bist_strobe cycle 15302 no new step data, strobe on F - 1: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 15303 no new step data, strobe on F - 1: status_error expected 0 got 1
BENCH FAIL bist_strobe cycle 15596 no new step data, strobe held high from R - 2 to F + 1: response to a read of register 07 expected 84000000000000000000000300000700 got 84000000000000000000002b00000700
BENCH FAIL bist_strobe cycle 15675 step data ready, strobes from R - 1 to F - 1 and an accepted strobe on F: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 21966 step data ready, strobes from R - 1 to F - 1 and an accepted strobe on F: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000600000700
BENCH FAIL bist_strobe cycle 21984 step data ready, strobes from R - 1 to F - 1 and an accepted strobe on F: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 21985 step data ready, strobes from R - 1 to F - 1 and an accepted strobe on F: status_error expected 0 got 1
BENCH FAIL bist_strobe cycle 22016 step data partly received, strobes on R - 1, R + 20 and F - 1: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 28329 step data partly received, strobes on R - 1, R + 20 and F - 1: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000300000700
BENCH FAIL bist_strobe cycle 28347 step data partly received, strobes on R - 1, R + 20 and F - 1: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 28348 step data partly received, strobes on R - 1, R + 20 and F - 1: status_error expected 0 got 1
BENCH FAIL bist_strobe cycle 28411 write to the step's page in progress, strobes on R - 1, R + 20, F - 1 and F + 2: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 34950 write to the step's page in progress, strobes on R - 1, R + 20, F - 1 and F + 2: response to a read of register 07 expected 84000000000000000000000100000700 got 84000000000000000000000400000700
BENCH FAIL bist_strobe cycle 41432 current packet waiting and sent under bist_mode: response to a read of register 07 expected 84000000000000000000000400000700 got 84000000000000000000000600000700
BENCH FAIL bist_strobe cycle 58811 bist run 1 with the tiles' strobes: status_error rose where nothing may set an error flag
BENCH FAIL bist_strobe cycle 64368 bist run 1 with the tiles' strobes: status_error with bist_mode 1 expected 0 got 1
BENCH FAIL bist_strobe cycle 74665 bist run 2 with the tiles' strobes: status_error with bist_mode 1 expected 0 got 1
BENCH FAIL bist_strobe cycle 76761 steps after bist: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000200000700
BENCH FAIL bist_strobe cycle 76770 steps after bist: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 98072 counters after the step rate: response to a read of register 07 expected 84000000000000000000000000000700 got 84000000000000000000000200000700
BENCH FAIL bist_strobe cycle 98081 counters after the step rate: response to a read of register 04 expected 84000000000000000000000000000400 got 84000000000000000000000100000400
BENCH FAIL bist_strobe cycle 98082 counters after the step rate: status_error expected 0 got 1
BENCH FAIL bist_strobe: 36 checks failed
