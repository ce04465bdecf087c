Top sign-off: first timing and electrical run
=============================================

The routed top of engine-route-4 was given to the sign-off command's ``slack``, ``electrical``
and ``routing`` checks (``-j 8``), with the tile as a macro timed by the views that the
configuration then named, those of the placed tile. Both timing checks failed by far more than
the flow's own figures (+14.6 ps setup at SS, +2.0 ps hold at FF) would suggest::

   fail slew/func/SS: 16 pins over; worst u_tile3/clk 4.413 ns (at most 0.32)
   fail capacitance/func/SS: 8 pins over; worst clkbuf_leaf_3__021719_/Y 3956 fF (at most 368.6)
   fail setup/func/SS: -1.5502 ns (at least 0), u_tile2/out_valid to clockgate$_1252/ENA
   fail hold/func/SS: -1.6098 ns (at least 0), ... data_inverted[399] to u_tile2/in_data[399]

The worst setup path shows the cause: the tree's leaf buffer that drives ``u_tile2/clk`` sees
3,850 fF, a slew of 4.26 ns and 1.49 ns of delay. The placed tile's view gives its ``clk`` pin the
sum of every clock pin inside it (3,955.9 fF), because the placed tile has no tree, while the
routed tile's view, which the flow's tree and repair used, gives 11.5 fF. Every path into or out
of a tile then carries the wrong clock arrival.

The configuration now names the routed tile's views for all three corners (the make include
writes the typical one too), and the top's early checks pass with them. The three checks have
not been run again since, so the top's sign-off timing is still unknown.
