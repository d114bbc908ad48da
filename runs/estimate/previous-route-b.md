# Second arrangement: estimate figures from its previous route

The figures in flow/top/estimate_chip_b.tsv were fitted by
`make CONFIG=full TOP=chip_b estimate-fit-route` at commit 24f244f on the
second arrangement's baseline, seed 1, frozen again with the threshold
flavors (runs/refreeze-flavors.md). They were committed before the
tool's first run that uses them. No route of the tool was fitted.

```
trace_route: 835 nets with wire on M6 and M7, 21 neighbour guides
estimate_fit: fF per um or per net clock 0.1251 lower 0.1584 over -0.0404 beside 0.0301 neighbour 0.0262 net 0.6468 clock of the tree rule -0.0383 neighbour of the tree rule -0.0111 net of the tree rule -0.0607
estimate_fit: ohm per um or per net clock 11.40 lower 22.21 over 0.64 beside 5.59 neighbour -0.18 net 86.26 clock of the tree rule -2.29 neighbour of the tree rule 2.73 net of the tree rule -39.40
estimate_fit: clock layers 0.012016 kohm and 0.13891 fF per um from 707 routed nets of 20 um or more on them
nets	count	rms_fF	worst_fF	before_rms_fF	before_worst_fF
all	835	5.991	+30.474	14.343	+56.851
signal	830	6.009	+30.474	14.386	+56.851
tree rule	5	1.148	-2.107	1.403	+1.908
tree rule, 20 um or more on M6 and M7	5	1.148	-2.107	1.403	+1.908
signal, 20 um or more on M6 and M7	703	5.830	+30.474	14.796	+56.851
route_terms_check: 40 nets agree with the timing jobs' measure
```

The fit holds 830 signal nets and five nets of the stock tree's rule,
which is the trunk's rule (double spacing at minimum width). The tree
rule's three extra figures rest on those five nets, so the trunk's
capacitance per um is the weakest-determined figure of the fit. The
estimate's check on the tool's routed top is the test of it.
