Run r35: release 1.8
====================

Release 1.8 is commit 990ace4. It carries the ring release fix into the
layouts of all three blocks (runs r33 and r34). Every run below used a clean
checkout beside the project folder, with `build/` a link to an empty folder
and an empty HOME. The checkout was cloned at e4c3313 and later brought
forward to 990ace4. The two commits between change the equivalence proof of
release 1.4's metal fix, which reads its own layout again, and add
documents, run records and the record rows of `runs/signoff.csv`, which the
release bars read.

- At e4c3313, `make handoff` for `GRADE=120`, `150` and `150split` rebuilt
  every block from its RTL through its earlier stages and the ring release
  fix. Each start layout carries its released checksum (release 1.4's
  `11_final.gds` of run r21 for both grades, release 1.6's `7_final.gds` of
  run r29 for the derivative), and every view, GDS and netlist of the fixed
  layouts equals the build of run r34 byte for byte.
- At e4c3313, `make own-checks` passed for all three blocks: idle and
  partial-load power 1.1517 and 1.8320 mW at 120 MHz, 1.4200 and 2.2936 mW
  at 150 MHz and 1.4453 and 2.0736 mW for the derivative, every chain
  shifting end to end, and every capture equal to the RTL. The commits
  after it change no input of these checks.
- At 990ace4, `signoff run signoff/CONFIG.toml --release` gave SIGNOFF PASS
  with nothing open for all three, with the `[frozen]` check and the
  record's 22 items among the passes. The three ran side by side. The last
  lines::

     PASS  drc          3 of 3 items passed, 1242 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde: 33 passed; not applicable: levels

     PASS  drc          3 of 3 items passed, 1251 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150: 33 passed; not applicable: levels

     PASS  drc          3 of 3 items passed, 1147 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS pembina_tde_150_split: 33 passed; not applicable: levels

A release of over 10,000 cells leaves out the DRC deck's extra rules. They
ran on the same GDS of each block in run r34, with no violation.

Views and layouts
-----------------

Sizes in bytes and SHA-256 of the hand-off copies and of the final GDS and
netlist of each block, from the clean checkout. The abstracts are those of
release 1.4 (both grades, run r21) and release 1.6 (derivative, run r29)
byte for byte::

   120 MHz
      pembina_tde.lef                  165,197  7ae7ff4df0e6ff55e128acc722fcc1707d4aa1e79e213ab7bced5d43804b82f2
      pembina_tde_slow.lib           1,320,795  1d94ef3edd20113f37ded29c57b2dace6a87530b3ff9b5a81be92044f7caa3b3
      pembina_tde_fast.lib           1,329,663  7626f1c47a1370c0b8b01820f109b50d70774d3c8906587bb9d096c97cce1bd0
      pembina_tde_func.sdc             193,269  277a13f5a9de23fbe4de7d10160d863b5c4fc8d59f6d89b7615823ba108834dd
      pembina_tde_shift.sdc            193,123  30b09dc7835b53be9079e4bcc1a5af136c596e8ac4fd2c2792433880ad73b2e2
      pembina_tde_capture.sdc          194,914  98fd7cde4e9aa21bb2f42b0eb7236d12b50e5ed0c4a7c724639f8608f46db88c
      pembina_tde_bus_pins.csv           5,891  1c5591db7e4be2ea48264b49be89e24822ae0afdb9eac003c68299dd4c16fc0c
      13_final.gds                  63,299,856  bf83bc77da8f69a143b112eb059d01379957877e189d885393a8708fb2df8e4b
      13_final.v                     6,751,358  0a82540cbd5c322dde06ed8c3bcb04572e895be1051c0088a14527c4684333ad
   150 MHz
      pembina_tde.lef                  183,186  7c3efa5a93b6e5d7e7218fe8faf5e5a80be61802738f56788ce29ce55d932812
      pembina_tde_slow.lib           1,318,560  4e4c824baf190d5269f538d31f5f1a7b15522969e881723d149a862ba2fa7b4c
      pembina_tde_fast.lib           1,351,685  45c78a1ccf302b85a1ee55e354b50227625ed8a218f0f02d26b6804b9b040983
      pembina_tde_func.sdc             190,157  67ddb012c7aead02b737ac63fcc38db166fb866de817e966b8bea87d10d8e202
      pembina_tde_shift.sdc            190,011  a43c7d700fb60dbf7b4e101289579ef58ec86164632117dae93de3629d2d83b4
      pembina_tde_capture.sdc          191,772  fa29dd848d9e5d63d45490393314a7aeb82081bd2f6bdba00a28fa0f90177ff8
      pembina_tde_bus_pins.csv           5,915  f845339a8602b2c8d897f71bebd684d06371c683a4763b72f21320d1dc22fbdd
      13_final.gds                  64,826,808  c8fdfc728d909abb4a631fc96fc0bc112ef92495f8f32651d75d92e20a7ff481
      13_final.v                     6,788,012  e3bece23576c873056c3547a003858d63b5ae8d200c3b4d7e19ab4e15a54e4c5
   Derivative
      pembina_tde.lef                  169,172  860bda123d86676edb1d45afd5a0bad2be0ab48f2a65be08e6a220ca991eb10a
      pembina_tde_slow.lib           1,303,949  a4571504c70d42326a59b6a170cd5339a089b880023461209311efac1eed41b2
      pembina_tde_fast.lib           1,340,328  b50dd4736b67aaa671acc5bacdbe8960ddc2607af0c20669984865003d1561cd
      pembina_tde_func.sdc             190,160  93963c60783194c6b05f78239306f1c0567795673b8180fcc96d08bef257c4a1
      pembina_tde_shift.sdc            190,014  1753bb411ab8eeb48d638de2de4a7e24b0429862815ecdd8dd03aa4ec2d299c7
      pembina_tde_capture.sdc          191,781  850b76033d725677c23fe5448a840db0cee5805296b61d0aa0f374a20d1c8356
      pembina_tde_bus_pins.csv           5,931  53dfecd20c5e79536136f60afcdca2fa62117e57aff74e643699ad8bb469e547
      13_final.gds                  67,003,564  ba15cc75cbd59a7787c3bb271b6d159be74a9900f066a4dd161b147087858229
      13_final.v                     6,990,021  3e445e780b83f0ab75d00360dfc1cd7e66d4a9df94d02aa3ae0d59165df9d6c7

CI
--

`make ci` from an empty build folder in a clean checkout of 990ace4, with an
empty HOME and nothing else running, passed its 69 steps in 18.6 minutes.
The longest step was the ring crossing proof (7.6 minutes). The lanes of the
grades now end with the ring release fix, its equivalence proof, the capture
constraints and the early sign-off on the fixed layout, and the derivative's
lane routes its layout and makes the fix too. A first run from an empty
folder at e4c3313, beside a whole sign-off, passed 67 of 69 steps in 19.2
minutes::

   equivalence of the release 1.4 netlist with its RTL, 120 MHz       fail          1.2
   equivalence of the release 1.4 netlist with its RTL, 150 MHz       fail          1.3

The proof read the final layout, which holds the fix, against the release
1.4 RTL (review row R95). d5fb7a4 points it at the metal fix's own layout,
and in the second run it passed. A third start at 990ace4 was stopped
after two minutes, because it ran beside the three release sign-offs and
loaded the machine to a load average of 75, and it was started again once
they had ended.
