r06: scan enable left unbuffered by placement
=============================================

The first clock-tree trial on the r05 placement reported a setup slack of
-138.8 ns with 10,384 failing endpoints, all on scan enable pins::

   0* | ... | -138.794 | -151.0 | -1124792.6 | 10384 | u_core.u_energy.band_position\[1\].frame_count\[2\]$_DFF_PN0_/SCE

The placed database timed with the flow constraints gave the same picture::

   -141.302      1  scan_en -> u_core.hw_data[12]$_DFFE_PP_/SCE

The scan_en pad drove all scan flops through one net. Placement had read the
functional constraints, which hold scan_en at 0, so repair never buffered
that net and never timed its paths. The tree stage reads the flow
constraints, which leave scan_en free, and first saw the net there.

Placement now reads the flow constraints too. The same run also gates each
scan_out pad with test_mode (eight AND cells after the chain tails). The
four-state simulation had found scan_out unknown after reset on every
stitched netlist, because each chain ends on a datapath flop without a
reset that drove the pad in the functional mode too.

.. list-table::
   :header-rows: 1

   * - Placement
     - r05
     - r06
   * - WNS, func, slow, ideal clocks (ns)
     - -0.131
     - -0.126 (before the scan_out gates)
   * - scan_en paths, flow constraints (ns)
     - -141.3
     - timed and repaired
   * - utilization
     - 51.5%
     - 52.0%
