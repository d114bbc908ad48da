# Second arrangement: the worst cross-partition setup paths

`make CONFIG=full TOP=chip_b setup-paths` (flow/judge/setup_paths.tcl) was
run from a checkout of main at commit 508ca69 on the tool's routed and
extracted top of seed 1 from the runs before the release
(runs/arrangement-b/flavors.md), whose change list the release run's tree
step wrote again byte for byte. It times the top at slow func as the judge
does and lists the 20 worst endpoints of each path group between two
partitions, with the clock's arrival at the launching and the capturing
partition's clock pin (late side) and the data path's delay from that
arrival.

The 20 worst endpoints of the main clock's group all fail, down to
-38.10 ps, and all lie on one interface. 19 of them run from u_crypto0's
half-rate outputs to the hub's crypto inputs and one from u_crypto1's,
each over a top-level wire with no cell on it. How many more endpoints of
that group fail was not counted:

```
slack_ps  from       to     startpoint              endpoint            launch_clock_ps  capture_clock_ps  data_ps  required_ps  top_cells
-133.08   u_crypto0  u_hub  u_crypto0/out_data[23]  u_hub/cry_data[23]  453.54           465.65            829.42   1149.88      0
-112.96   u_crypto0  u_hub  u_crypto0/out_data[29]  u_hub/cry_data[29]  453.54           465.65            820.10   1160.68      0
-104.19   u_crypto0  u_hub  u_crypto0/out_data[61]  u_hub/cry_data[61]  453.54           465.65            792.60   1141.96      0
-82.28    u_crypto0  u_hub  u_crypto0/out_data[9]   u_hub/cry_data[9]   453.54           465.65            783.79   1155.05      0
-80.84    u_crypto0  u_hub  u_crypto0/out_data[14]  u_hub/cry_data[14]  453.54           465.65            781.85   1154.55      0
-77.93    u_crypto0  u_hub  u_crypto0/out_data[1]   u_hub/cry_data[1]   453.54           465.65            760.65   1136.26      0
-69.25    u_crypto0  u_hub  u_crypto0/out_data[11]  u_hub/cry_data[11]  453.54           465.65            768.34   1152.64      0
-68.56    u_crypto0  u_hub  u_crypto0/out_data[0]   u_hub/cry_data[0]   453.54           465.65            755.63   1140.61      0
```

On the worst path the crypto engine's clock-to-output arc takes 496 ps
into 83 fF at 539 ps of transition, and the wire to the hub's pin 333 ps
more, at 1,068 ps of transition there. The clock reaches the hub's pin
12.11 ps after u_crypto0's, so the capture is already the later of the
two. The skew bar leaves 3.44 ps above the judged 23.56 ps, far from the
133 ps missing, so no arrival within the bar can close these paths. The
flow's setup repair at placement and after global routing found 80 and 27
violating endpoints, resized three cells and inserted no buffer on these
nets, ending with RSZ-0062 (repair_setup.log of the tool's flow):

```
[INFO RSZ-0094] Found 80 endpoints with setup violations.
[INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
[WARNING RSZ-0062] Unable to repair all setup violations.
worst slack max -138.52
```

Why the repair leaves a partition output that drives 83 fF of top wire
unbuffered was not traced. The paths from the links and the hub into the
crypto engines all have 108 ps or more of slack. The baseline's top was
not run through `setup-paths`.
