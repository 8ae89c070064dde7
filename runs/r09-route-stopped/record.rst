r09: routing stage on r08b, stopped
===================================

``make route`` on the r08b clock-tree database (commit b09179e's flow):
global route with 30 congestion iterations and overflow not allowed, then
antennas, fill and detailed route. Global route ran three rounds of 30 extra
iterations in about 35 minutes without reaching zero overflow, and the run
was stopped there, so the stage wrote no database::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 27/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...

The overflow that remains is the 4,616 of r08a's two-iteration route, in
the columns over ch3 and at the mouths of ch2, almost all in routing cells
of zero capacity over the macros and on repair buffers' nets. What we plan
next, from that map:

- Find the nets that still cross from one channel to another or run along
  a column over the macros, and why the move to the spine end did not catch
  them (a net driven from the spine whose Steiner tree runs over a column,
  or a flop in a channel driving loads in two channels).
- Give the channel mouths more room: the soft blockages at the mouths keep
  cells out of the first 30 um of the spine, but the wires turn there from
  the channel's east-west buses onto the spine's north-south tracks.
- Then run detailed route at global route with no overflow, and repair hold
  (-0.284 ns at the fast corner after the tree) before it.

Not reached: a routed database, router violations, antennas, GDS, IR drop,
power and the sign-off run.
