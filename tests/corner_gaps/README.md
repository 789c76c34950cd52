# Corner gap check test input

`make_cases.py` writes the test layouts of scripts/corner_gaps.py at test time; they describe no part of the design. Each case is a few wires of 18 nm on tracks 36 nm apart, M2 along x and M3 along y, where the end of a wire on one track faces the start of a wire on the next track 0, 3 or 5 nm further along: a corner gap of 18.0 to 18.7 nm. Some cases add wires that run beside the two ends, on the far side of each track, or make both facing wires short (28 nm). `good.gds` moves each facing start to 9 nm past the end (20.1 nm).

`make corner-gaps-test` runs the check on `good.gds`, which must pass, and on `bad.gds`, which must fail and list each case at its place and gap and nothing else (`make_cases.py --compare`). A missing file and a missing layer must end in an error. The comparison was seen to fail with one listed fault taken out of the report, and with the check run at 18.5 nm, where it lists none of the cases.

`draw_gaps.py IN_GDS OUT_GDS` draws two 18.7 nm corner gaps beside M2 line ends into a copy of a flow GDS, to see the check fail on a whole die.
