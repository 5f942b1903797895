.. ===========================================================================
.. top_cts_1.rst : top clock trunk around the wide partitions
.. ===========================================================================

======================================
top_cts_1: top clock trunk and repair
======================================

The top was synthesized against a view of the placed partition and placed
around eight partitions of 224.640 x 140.400 um, on a die of 1,895.616 x
144.720 um. The partition views (LEF and one Liberty file per corner, each
written in a session of its own) came from the partition after its clock
tree (run port_cts_1), so they carry its insertion delay.

An earlier trial of the same scripts on views of the placed partition
showed why the views must come after the partition's tree. Such a view's
``clk`` pin carries 3,752 fF, the unbuffered net to every flop, so a BUFx24
tap took 1.0 to 1.5 ns to drive it, while the view's arcs assume an ideal
clock. No buffer chain balances both corners against that, and the trial
was stopped at global routing, which needed 23 extra iterations over the
partitions where M6 is the only free horizontal layer.

The clock trunk runs from the clock port in the centre along the channels,
with one trunk buffer and one tap for each partition, and the tree builder
buffers only the net that gathers the top's 2,886 flops. The balancing
step then read these arrivals on placement parasitics::

    pin              slow ps     fast ps
    u_port0/clk        383.7       281.4
    u_port3/clk        369.2       212.4
    u_port4/clk        367.1       211.0
    u_port7/clk        381.9       279.7

    corner      mean ps     min ps     max ps registers insertion ps    offset ps
    slow          544.9      542.4      547.8     2886        226.8        -59.9
    fast          314.2      312.1      316.2     2886        131.3        -64.4

The partition pins spread by 19 ps at the slow corner but by 70 ps at the
fast corner, where the trunk's wire takes a larger share of the delay, and
the top's registers are clocked about 60 ps ahead of the partitions' flops
at both corners.

Setup repair after the tree ended at WNS -122.2 ps and TNS -78.2 ns, the
worst on ``u_port7/bist_addr[5]``, a side-edge net of about 705 um to an
outer partition (design review row U1). Hold repair at the fast corner then
found 2,511 failing endpoints, mostly the fabric and MAC inputs of the outer
partitions (``u_port0/in_data``, ``u_port7/in_data``), and stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6337 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Hold was then at -40.1 ps on ``u_port0/out_ready``. The stage wrote no
database, so the top has not reached global routing with the wide
partitions. The next run must balance the trunk at the fast corner as well
as the slow one (the taps of the outer partitions need less wire delay or
the inner ones more), and take the 60 ps offset out of the register tap,
before hold repair is judged again. The side-edge nets to the outer
partitions need the plan change of row U1.
