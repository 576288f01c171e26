=================
flatbill-mxu runs
=================

Every run that decided something has a record beside this table. Setup and
hold are the worst slacks at SS for setup and over SS and FF for hold, with
the specification's derates and uncertainty. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router markers
     - Area (um2)
   * - r01
     - ``db81596``
     - strip
     - placement
     - +21.6 ps
     - 0
     - -48 ps (ideal clock)
     - n/a
     - n/a
     - 7,679
   * - r01
     - ``db81596``
     - top
     - placement
     - -1,071 ps, then +217 ps
     - n/a
     - not repaired
     - n/a
     - n/a
     - 57,368
   * - r02
     - ``17cf634``
     - strip
     - GDS
     - +72.7 ps
     - 0
     - -5.6 ps (not parasitized)
     - 0
     - 0
     - 7,679
   * - r03
     - ``fc50dce``
     - strip
     - GDS
     - +73.6 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 7,679
   * - r03
     - ``fc50dce``
     - top
     - GDS
     - +52.7 ps
     - 0
     - +10.4 ps
     - 0
     - 0
     - 57,368
   * - r04
     - ``77fe210``
     - strip
     - sign-off PASS
     - +55.0 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 7,679
   * - r05
     - ``1187e16``
     - top
     - sign-off FAIL (3 checks)
     - +113.7 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 57,368
   * - r06
     - ``1f7364f``
     - strip
     - sign-off PASS
     - +83.3 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 7,679
   * - r06
     - ``1f7364f``
     - top
     - sign-off PASS
     - +96.7 ps
     - 0
     - +10.5 ps
     - 0
     - 0
     - 57,368
   * - r07
     - ``9fd5438``
     - strip
     - sign-off PASS
     - +83.3 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 7,679
   * - r07
     - ``9fd5438``
     - top
     - sign-off PASS
     - +96.7 ps
     - 0
     - +10.5 ps
     - 0
     - 0
     - 57,368
   * - r08
     - ``12f44ab``
     - strip
     - sign-off PASS
     - +83.3 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 7,679
   * - r08
     - ``12f44ab``
     - top
     - sign-off PASS
     - +96.7 ps
     - 0
     - +10.5 ps
     - 0
     - 0
     - 57,368
   * - r09
     - ``0d134a5``
     - strip
     - sign-off PASS
     - +83.3 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 7,679
   * - r09
     - ``0d134a5``
     - top
     - sign-off PASS
     - +80.9 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 57,368
   * - r10
     - ``f13a903``
     - strip
     - release PASS
     - +83.3 ps
     - 0
     - +10.8 ps
     - 0
     - 0
     - 7,679
   * - r10
     - ``f13a903``
     - top
     - release PASS
     - +80.9 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 57,368
   * - r11
     - ``dc711dc``
     - top
     - strip edges on the release layout, no layout step
     - +80.8 ps (flat)
     - 0
     - +10.7 ps (flat)
     - n/a
     - n/a
     - 57,368
   * - r12
     - ``5890d1f``
     - strip
     - sign-off PASS
     - +95.6 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 7,679
   * - r12
     - ``5890d1f``
     - top
     - sign-off PASS
     - +133.2 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 57,368
   * - r13
     - ``69dc733``
     - strip
     - release PASS
     - +95.6 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 7,679
   * - r13
     - ``69dc733``
     - top
     - release PASS
     - +133.2 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 57,368
   * - r14
     - ``10d05da``
     - strip
     - sign-off PASS, release 1.1's strip rebuilt
     - +95.6 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 7,679
   * - r14
     - ``10d05da``
     - top
     - sign-off PASS, ECO on release 1.1
     - +128.0 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 57,368
   * - r15
     - ``8efcabb``
     - strip
     - release PASS
     - +95.6 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 7,679
   * - r15
     - ``8efcabb``
     - top
     - release PASS, ECO
     - +128.0 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 57,368
   * - r16
     - ``ad35e5b``
     - strip
     - routed, --only sign-off, spares
     - +99.0 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - 7,679
   * - r16
     - ``ad35e5b``
     - top
     - routed, --only sign-off, spares
     - +117.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 57,368
   * - r17
     - ``a399476``
     - strip
     - release PASS
     - +99.0 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - 7,679
   * - r17
     - ``a399476``
     - top
     - release FAIL on the recorded power alone
     - +117.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 57,368
   * - r18
     - ``0e0b27b``
     - strip
     - release PASS
     - +99.0 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - 7,679
   * - r18
     - ``0e0b27b``
     - top
     - release PASS
     - +117.5 ps
     - 0
     - +9.3 ps
     - 0
     - 0
     - 57,368
   * - r19
     - ``0c1f2cf``
     - strip
     - release PASS
     - +99.0 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - 7,679
   * - r19
     - ``0c1f2cf``
     - top
     - metal-only change; release FAIL, the sign-off found no synthesis of the new RTL
     - +100.9 ps (ECO stage report)
     - 0
     - +9.3 ps (ECO stage report)
     - n/a
     - 0
     - 57,368
   * - r20
     - ``8ffb222``
     - strip
     - release PASS
     - +99.0 ps
     - 0
     - +2.5 ps
     - 0
     - 0
     - 7,679
   * - r20
     - ``8ffb222``
     - top
     - metal-only change, release PASS
     - +110.5 ps
     - 0
     - +9.3 ps
     - n/a
     - 0
     - 57,368
