# Metal gap check test input

`make_cases.py` writes the test layouts of scripts/metal_gaps.py at test time, at the flow GDS's database unit of 0.25 nm. They describe no part of the design. Each case is a few wires on one layer, 10 um from the next case:

- M2 and M3: line ends facing on one track at 15, 20, 25 and 30 nm (S.4), long sides at 15 nm (S.1), a line end 22 nm from the side of a piece across the track (S.2), two 30 nm pieces side by side at 26 nm (S.3), and a 30 nm wide end facing an 18 nm end at 29 nm (S.5).
- M2 only: facing edges of exactly 24 and 36 nm and of 23.75 and 36.25 nm, so that each length class is held at both of its ends.
- M2 and M3: corner gaps of 18.0 to 18.7 nm between the end of a wire and the start of one on the next track (S.6), some with wires beside the ends.
- M4 to M7: ends on one track 36 nm apart (S.2), and ends on adjacent tracks 30 nm apart, alone (S.3), joined by wires beside them into one polygon once sized across the track (S.4), or with one end covered by the sizing of a wire that runs past it (S.4, which the flow's deck flags on one side only). Ends two tracks apart, and M4 ends 48 nm apart across the track, are not judged, and those 47.75 nm apart are.

`good.gds` moves each gap to its rule's limit, or to 20.1 nm for a corner gap, and must pass. `bad.gds` must fail and list each case at its place and gap and nothing else (`make_cases.py --compare`). `make metal-gaps-test` also checks that a missing file and a missing layer end in an error. The comparison was seen to fail with one fault taken out of the report, with one listed twice, with either length class boundary moved by one database unit, with the sizing across the track set to 40 or 49 nm, and with every end pair on adjacent tracks judged as S.3.

`draw_gaps.py IN_GDS OUT_GDS [COUNT]` draws, beside COUNT (default 2) free M2 line ends of a flow GDS, an 18.7 nm corner gap and a 15 nm gap between two line ends into a copy, to see the check fail on a whole die.
