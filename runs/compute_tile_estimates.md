# Compute tile: net estimates against the extraction

Runs: `scripts/estimate_check.tcl` at commit 31b857b on the frozen full
start (func mode, SS corner, 142 sampled nets with one driver, two loads
or more and 10 um of half-perimeter or more), and a scene session on the
710 ps rehearsal start with the tool's own first buffer edit on net34287
applied (the session script is not kept; its figures are below).

## Cause

The rehearsal's worst path ran through two of the tool's buffers at the
far end of net34287, a 76 um net whose eight loads sit in one cluster
70 um from their driver. The first buffer took one of those loads. The
scene then estimated the shortened net as a star, one branch a load, each
branch carrying only its own share of the wire, and the slow-corner slew
at every load fell from 113.5 ps to about 39 ps. So the edit looked to cure
the violation, while the extraction after routing gave 138 ps at the
buffer's input and the path lost about 50 ps.

| Parasitics of net34287 after the edit | Worst load slew (ps) | Slack at product[15] (ps) |
|---|---|---|
| Extracted, before the edit | 113.5 | -50.4 |
| Star estimate (the rehearsal's tool) | 42.1 | -50.4 |
| Extracted wires cut back and stubbed (now) | 101.1 | -80.9 |
| Extraction after routing the first round | 139.4 | -101.2 |

The last row also carries the other edits of that round. The star row
was read again with the tool at commit de5c12f, which gave the same
figures.

A net that crosses a module boundary carries the tool's reduced models in a
scene (the hierarchical read loses its coupling), and the timer drops them
when a pin leaves, so the scene estimated it afresh. A net inside one
module keeps the record's network in the timer, with the branch of a pin
that left and no wire to a pin that joined; such a net was not estimated
at all. Both now take the cut-back estimate below.

## Fix

An edited net whose driver is unchanged now keeps its extracted wires: a
pin that left the net leaves its branch, cut back to the remaining pins,
and a pin that joined hangs on the nearest extracted pin's node by a stub.
A new net is estimated as a trunk from its driver to its loads' centre and
a branch from there to each load. Against the extraction of the frozen
start, for the worst load slew of each sampled net, the estimate to
extraction ratio is as follows.

| Estimate, nets | Nets | 10th percentile | Median | 90th percentile | Lowest |
|---|---|---|---|---|---|
| Star, all | 142 | 0.70 | 0.94 | 1.13 | 0.38 |
| Trunk, all | 142 | 0.89 | 1.04 | 1.41 | 0.55 |
| Star, 40 um and longer | 25 | 0.51 | 0.95 | 1.07 | 0.38 |
| Trunk, 40 um and longer | 25 | 0.74 | 1.10 | 1.55 | 0.60 |
| Star, slew 60 ps and over | 11 | 0.51 | 0.66 | 1.10 | 0.38 |
| Trunk, slew 60 ps and over | 11 | 0.60 | 0.74 | 1.13 | 0.55 |

Every sampled net got its extracted parasitics back exactly after both
estimates. The trunk still reads slow nets optimistically (median 0.74 on
the 11 nets over 60 ps). It serves only new nets now; whether that is
enough was not measured, since no full-size run has used it yet.
