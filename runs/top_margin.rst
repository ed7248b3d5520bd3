Top setup margin
================

The top's settings ask repair for 40 ps of setup, so that the 1.2 GHz
revision (833.3 ps) starts as an ECO, but the signed-off base (T8, sign-off
run ST3) kept only +4.8 ps at SS. At 833.3 ps a port path whose budget is a
share of the period loses about 18 ps and a register path 36 ps, so the ECO
would have started 13 to 31 ps short. Runs T9 to T11 below change only the
top's repair. The partition was rebuilt along with them and its
``final.def`` stayed bit for bit the same as R6's (sha256 ``b8ad0571...``).

Reading T8
----------

The 40 worst setup paths of T8 at SS (the project's extraction, 869.6 ps) all start at
``dec_out_ready`` and end in the collector: the 64 data registers of the
output port, ``dec_out_sof``, ``dec_out_last``, the FIFO's count and read
pointer, the credit count ``reserved`` and ``frame_out_event``. In T10 below, the worst path without
that port had +65.9 ps (``u_partition_3/scan_out[6]`` to ``scan_out[6]``),
and register paths had more.

::

    Startpoint: dec_out_ready (input port clocked by clk_core)
    Endpoint: u_collector.dec_out_data[15]$_SDFFE_PP0P_
      545.3   clock network delay (reference pin, late derate)
      435.1   980.4 v input external delay
       24.5  1019.1 v rebuffer334/Y (BUFx6f_ASAP7_75t_SL)
       22.7  1046.5 ^ remap1481/Y (OAI21x1_ASAP7_75t_SL)
       38.4  1085.1 ^ hold7408/Y (BUFx2_ASAP7_75t_R)
       36.7  1122.0 ^ _08152_/Y (OR2x2_ASAP7_75t_SL)
       ...
       38.7  1208.7 ^ _08283_/Y (OA332x1_ASAP7_75t_L)
       28.6  1237.4 ^ hold7152/Y (BUFx2_ASAP7_75t_R)
       33.7  1271.2 ^ _08287_/Y (AND5x1_ASAP7_75t_SL)
       28.3  1307.2 v hold5479/Y (BUFx2_ASAP7_75t_R)
     1313.5   data required time (capture clock 483.9, early derate)
        6.3   slack (MET)

- The input delay counts from the mean clock arrival, which the late derate
  puts at 545 ps, while the capture register is clocked at 484 ps under the
  early derate. The 5% OCV on a 500 ps tree costs these paths about 60 ps,
  which no register path pays.
- The port buffer sits at the east pins and takes 25 ps. The collector's
  cells lie 52 to 229 um from the east edge, and the wires on the path added
  about 15 ps in T10. The pop term, a buffer to 17 to 27 loads and the FIFO's
  read multiplexer merged with the enable (OA332, AND5, INV) take the rest.
- Three hold buffers on the path add 95 ps. On the routed T8 these endpoints
  had 45.7 ps of hold at FF, so the buffers were not needed for the 25 ps
  hold margin at the end.
- Repair stopped because hold repair took back what setup repair had
  gained. After global route, setup repair reached +44.6 ps, then hold repair
  inserted 2,039 buffers with no setup bound and left +15.2 ps. The tree
  stage had already inserted 2,936 hold buffers on placement estimates.

Fix
---

- T9: hold repair keeps the setup margin (``-setup_margin``), at the tree and
  after global route. Global route now ended at +41.1 ps, the routed top at
  +28.5 ps. Two hold buffers from the tree stage stayed on the worst path.
- T10: hold is repaired after global route only, with the setup bound. The
  routed top reached +35.6 ps, and sign-off 30.9 ps. Global route had
  +47.2 ps, so routing and extraction took 12 ps and sign-off another 5 ps.
- T11: setup keeps 55 ps at global route, for those 17 ps, and hold 20 ps,
  because the ready's paths trade hold at FF against setup at SS at about
  2.5 ps of setup for each ps of hold. Sign-off reads +45.3 ps of setup and
  +16.9 ps of hold.

A region for the collector near the east pins was not tried. The wires on
the worst path take about 15 ps and a region could win part of that, but T11
met the margin without it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after global route (ps)
     - routed setup, flow (ps)
     - routed hold SS / FF, flow (ps)
     - sign-off setup func SS (ps)
     - sign-off hold func FF (ps)
   * - T8
     - base (sign-off runs ST2, ST3)
     - +15.2
     - +6.3
     - +46.4 / +22.6
     - +4.8
     - +20.8
   * - T9
     - hold repair keeps 40 ps of setup
     - +41.1
     - +28.5
     - +48.2 / +21.4
     - not run
     - not run
   * - T10
     - as T9, hold repaired after global route only
     - +47.2
     - +35.6
     - +37.1 / +15.7
     - +30.9
     - +17.3
   * - T11
     - as T10, setup 55 ps and hold 20 ps at global route
     - +56.3
     - +45.8
     - +39.9 / +17.3
     - +45.3
     - +16.9

The sign-off figures of T10 and T11 come from ``signoff run
signoff/karpathos_fec.toml --only slack,electrical`` (both passed); the
whole sign-off of the base top is ST4 in ``signoff_top.rst``. In T11 the
worst setup paths still start at ``dec_out_ready`` (+45.3 to +48.7 ps); the
next are the ring hub's own paths at +421 ps. The worst hold at FF is a scan
path inside the collector (+16.9 ps).

For the ECO
-----------

At 833.3 ps the ready's paths lose about 18 ps and keep about +27 ps, and the
worst register paths of the top keep over +29 ps. The top's ECO therefore
has to follow the partition's new timing views and its own hold at FF
rather than win setup on the ready's paths.
