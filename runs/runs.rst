Runs
====

Every run of the flow on this machine that decided something. Slack is at
SS from placement parasitics with ideal clocks, 5% derates and 30 ps setup
uncertainty. Hold is the same estimate at SS with 8 ps uncertainty, before
any hold repair. Area is the design area of cells and macros. Nothing has
been routed, so there is no DRC count, and overflow is only given where a
trial global route finished. The spoiled-database test of the target check
is in *Target check on a spoiled bank*.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - 1
     - ``reasm_buf``
     - detailed placement
     - 103.5
     - 0
     - -7.7
     -
     -
     - 7,906
     - *Bank, first placements*
   * - 2
     - ``reasm_buf``
     - detailed placement
     - -7.2
     - -7.2
     - 40.9
     -
     -
     - 7,975
     - *Bank, first placements*
   * - 3
     - ``reasm_buf``
     - detailed placement
     - 76.3
     - 0
     - 12.0
     - 16,329
     -
     - 7,967
     - *Bank, first placements*
   * - 4
     - ``reasm_ctx``
     - detailed placement
     - -41.0
     - -6,361
     - 11.2
     -
     -
     - 13,711
     - *Context engine, first placements*
   * - 5
     - ``reasm_ctx``
     - detailed placement
     - -84.8
     - -5,953
     - 11.1
     -
     -
     - 13,722
     - *Context engine, first placements*
   * - 6
     - ``reasm_ctx``
     - detailed placement
     - -3.2
     - -28.9
     - 11.0
     -
     -
     - 13,603
     - *Context engine, first placements*
   * - 7
     - ``reasm_buf``
     - detailed placement
     - 85.6
     - 0
     - 11.7
     - 14,782
     -
     - 7,988
     - *Bank, first placements*
   * - 8
     - ``reasm_ctx``
     - detailed placement
     - 4.5
     - 0
     - 11.2
     -
     -
     - 13,612
     - *Context engine, first placements*
   * - 9
     - ``reasm_top``
     - floorplan, stopped (partitions outside the core)
     -
     -
     -
     -
     -
     -
     - *Top, first placement*
   * - 10
     - ``reasm_top``
     - global placement, detailed placement failed
     - -195.7
     - -10,246
     - -8,891
     -
     -
     -
     - *Top, first placement*
   * - 11
     - ``reasm_top``
     - global placement aborted
     -
     -
     -
     -
     -
     -
     - *Top, first placement*
   * - 12
     - ``reasm_top``
     - detailed placement failed (port buffers)
     -
     -
     -
     -
     -
     -
     - *Top, first placement*
   * - 13
     - ``reasm_top``
     - detailed placement
     - -38.1
     - -365.6
     - 11.6
     -
     -
     - 92,391
     - *Top, first placement*
   * - 14
     - ``reasm_buf``
     - detailed placement
     - 96.6
     - 0
     - 10.9
     -
     -
     - 8,221
     - *Second placements*
   * - 15
     - ``reasm_top``
     - detailed placement
     - -33.3
     - -70.6
     - 11.8
     -
     -
     - 92,652
     - *Second placements*
