Timing models with the sign-off derates
=======================================

The requirements time the macro at SS with 5% OCV, hold also at FF, and ask that port timing in each timing model fall within 10 ps of full-netlist STA with extracted parasitics at that corner. The sign-off constraints derate cells and nets by 0.95 early and 1.05 late, and the SRAM by 0.90 and 1.10 (constraints/icc_common.sdc).

The cause. OpenSTA's model writer sets the derates aside while it writes (``MakeTimingModel::saveSdc`` moves the derating factors out of the constraints), so the setup and hold values of 9ce8ede and earlier were those of an analysis without OCV. flow/views_lib.tcl then measured the rest without derates too, and scripts/check_models.tcl removed the derates on both sides before comparing, so the check could not see the difference. A die cannot add it back: ``-cell_delay`` derates do not touch check arcs, and a ``-cell_check`` derate on a negative check value moves it the wrong way. The delay arcs (insertion, clock-to-output, ``ring_clk_out``) are scaled by the die's own derates and stay as they were.

The mend, commit 97fac90. flow/views_lib.tcl measures each input's worst slack with the constraints' derates in place, for each edge of the input, each capturing clock, setup and hold, and again once they are removed, and moves each check value by the slack without derates less the slack with them. With both slacks taken against the same input delay, the difference is the derates' share alone: 0.05 of the data path and of the capturing clock's insertion for setup and hold, and of the data path alone for the resets, whose bound ignores clock latency. The script stops if a port has a check for which either slack is missing, or an arc of another type. scripts/check_models.tcl keeps the derates on both sides: on the netlist they are the sign-off analysis, and on the model they scale the delay arcs as a die's would and leave the check arcs.

Run R12: 1.0 and 1.1 rebuilt, the check shown to fail, and the new views
--------------------------------------------------------------------------

R12 rebuilt 1.0 in a fresh clone of 9ce8ede with build/ in an empty folder, an empty home folder and the environment of the release runs, at the Makefile's 8 threads, beside run R11. 1.0 took 2 hours 36 minutes to its GDS, whose MD5 with the dates at zero is 621fe887e8f8c4c8a6d026b7450fc130, R9's: the released layout. Its flow reports give R9's +9.0 ps of setup and +3.6 ps of hold.

Before. ``make views`` of 9ce8ede wrote the models of that database into a folder of their own, and the check of 97fac90 was run against them: it failed with 664 problems, every one a required time at a data input (runs/reports/models-derates-1.0.txt). At SS the models were optimistic by up to 30.2 ps in setup (``s_axis_tvalid``) and 28.5 ps in hold (``s_axis_tlast``), at TT by 22.4 and 21.2 ps and at FF by 18.2 and 17.3 ps. An estimate from R5's records of the clock insertion and a short input path, about 15 ps, was low: at 5%, 30.2 ps means a data path and insertion of about 600 ps together. Every ``s_axis`` and ``ring_in`` bit and every ``scan_in`` bit failed at each corner but ``scan_in[7]`` at TT and FF; the two resets stayed within 10 ps. The output arrivals, timed with the derates on both sides, were within 1.4 ps.

After. flow/views_lib.tcl of 97fac90 on the same database moved the 114 input checks by up to 30.2 ps in setup and 28.5 ps in hold at SS (22.4 and 21.2 ps at TT, 18.2 and 17.3 ps at FF), and the check passed at every corner: every required time within 0.2 ps, every arrival within 1.4 ps and every slew within 0.5 ps.

Then R12's clone moved to 97fac90, where no stage key of 1.0 differs, and ran the two steps of ``make signoff`` for 1.0 as their own commands: ``make checks`` (17:01 to 17:26), which wrote the views again with the same moves of the input checks, and the Makefile's command line of 1.0's sign-off, ``signoff run signoff/icc.toml --out build/signoff/icc -j 8`` (17:47 to 18:06). Every own check passed, the model check with every required time within 0.2 ps, arrival within 1.4 ps and slew within 0.5 ps, and sign-off gave SIGNOFF PASS at ``icc``, 29 checks, the record check among them. The views name commit 97fac90 (runs/reports/models-derates-1.0.txt).

1.1. 1.1's ECO was built on that database in the same clone at 9ce8ede (``make eco``, 16:03 to 17:59, with the synthesis of the patched source taken over from R11's folder, built from the same commit). Its GDS, with the dates at zero, has R9's MD5 ffeba5f2e9086d875969abb550e3853c, and its flow reports give R9's +4.6 ps of setup and +0.1 ps of hold. ``make eco-signoff``, the other half of ``make signoff``, then ran at 97fac90 (17:59 to 18:41). Its own checks wrote the 1.1 views again: the input checks moved by up to 34.6 ps in setup (``s_axis_tvalid``) and 28.3 ps in hold (``s_axis_tlast``) at SS, 25.6 and 21.0 ps at TT, and 20.7 and 17.2 ps at FF, which is what the models of 9ce8ede missed at those inputs. Every own check passed, the model check with every required time within 0.2 ps, arrival within 1.4 ps and slew within 0.5 ps, and sign-off gave SIGNOFF PASS at ``icc-clamp``, 31 checks, with setup +4.55 ps and hold +0.06 ps, R9's figures (runs/reports/models-derates-1.1.txt). The check of 97fac90 was not run against 1.1's models of 9ce8ede.

R12 thus ran every step of ``make signoff`` at 97fac90 on both databases, but as three commands (``make checks``, 1.0's sign-off command line and ``make eco-signoff``) rather than one, so that 1.0's could start while the ECO was still building. Its runs overlapped with R11 and R13 and with each other, so its times are not those of an idle machine.

Run R13: the views of 2.0 written again
---------------------------------------

Before. The check of 97fac90 against the models that R11, the release run of 2.0, wrote at 9ce8ede failed with 664 problems, again every one a required time at a data input: up to 26.0 ps in setup (``s_axis_tvalid``) and 23.5 ps in hold (``s_axis_tdata[29]``) at SS, 19.4 and 17.6 ps at TT, 16.2 and 14.4 ps at FF (runs/reports/models-derates-2.0.txt).

After. R13 moved R11's clone to 97fac90 and ran ``make compact-signoff`` there, from 17:00 to 17:56. No stage key changed, so the flow went straight to the own checks, which wrote the views again: the input checks moved by up to 26.0 ps in setup and 23.5 ps in hold at SS (19.4 and 17.6 ps at TT, 16.2 and 14.4 ps at FF). Every own check passed, the model check with every required time within 0.2 ps, every arrival within 1.7 ps and every slew within 0.5 ps, and sign-off gave SIGNOFF PASS at ``icc-compact``, 30 checks, the record check among them, with R11's figures. The views' header names release 2.0, the GDS's MD5 7c9fabf48056efb2f776e18f4d2d4b53 and commit 97fac90.
