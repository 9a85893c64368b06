Top timing ECO
==============

The quick sign-off of the routed top (new top RTL, detailed routing held to 300 s) missed
setup and hold by under 2 ps::

    fail setup/func/SS: -0.000673 ns (at least 0), hit_ready to u_hit_collector.buffer0_data[24]$_DFFE_PP_/D; 1 of 12331 endpoints miss
    fail hold/func/FF: -0.001504 ns (at least 0), load_link[0][10]$_DFF_P_/QN to g_tile[0].u_tile/load_in[10]; 11 of 12331 endpoints miss

The hold misses all end on tile 0, whose clock the extraction has later than the flow's own
spine model (see the record on the spine resistance). The ECO reads the routed database with
the parasitics that this sign-off run wrote, one file a corner, repairs setup and hold, and
lets the router mend the nets it touched.

A first try kept the flow's margins (5 ps setup, 10 ps hold). On sign-off's parasitics 297
endpoints then fell inside the hold margin, and 1,143 hold buffers went in before the run was
stopped. The ECO now keeps margins of 2 ps for setup and 3 ps for hold and pads only the
endpoints that miss.

==============================  ==============  ==========================
Figure                          before the ECO  after (ECO's own timing)
==============================  ==============  ==========================
Setup WNS, SS                   -0.7 ps         +11.7 ps
Hold WNS, FF                    -1.5 ps         +3.1 ps
Endpoints repaired              n/a             3 setup, 32 hold
Hold buffers added              n/a             33
Router markers                  12              9
==============================  ==============  ==========================

The figures after the ECO come from the ECO's session, in which the nets that it changed
carry estimates; the sign-off figures of the new layout are in the excerpt.

The third layout, built on the tile's pocketed abstract with the shared clock straps, meets
setup and hold in sign-off without this ECO, so the flow runs without it (TOP_ECO stays 0).
