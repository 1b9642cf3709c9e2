diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 02:04:33.825605339 +0000
+++ b/design.json	2026-12-21 02:04:33.827444860 +0000
@@ -83,7 +83,7 @@
       "tb/vectors"
     ],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2"]
+    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=erratum"]
   },
   "spec": "doc/interface.rst",
   "model": "model/whaleback_model.py",
diff -ruN a/designs/fetch_slice.json b/designs/fetch_slice.json
--- a/designs/fetch_slice.json	2026-12-21 02:04:33.836523210 +0000
+++ b/designs/fetch_slice.json	2026-12-21 02:04:33.839010296 +0000
@@ -71,7 +71,7 @@
       "tb/vectors"
     ],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2"],
+    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=erratum"],
     "instance": "dut.u_slice0"
   },
   "spec": "doc/interface.rst",
diff -ruN a/designs/program_table.json b/designs/program_table.json
--- a/designs/program_table.json	2026-12-21 02:04:33.848731311 +0000
+++ b/designs/program_table.json	2026-12-21 02:04:33.851357177 +0000
@@ -71,7 +71,7 @@
       "tb/vectors"
     ],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2"],
+    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=erratum"],
     "instance": "dut.u_program_table"
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-21 02:04:33.793384107 +0000
+++ b/model/make_vectors.py	2026-12-21 02:04:33.796742106 +0000
@@ -1580,8 +1580,75 @@
     return s
 
 
+# ----------------------------------------------------------------------------
+# Run: stale fill during the walk, and warps running into the retirement
+# ----------------------------------------------------------------------------
+def run_erratum():
+    s = Scenario("erratum", "stale fill during the walk, warps running into the retirement")
+    s.opening()
+    running, stale = 0x0C6, 0x1E9
+    s.write_entries([(running, shared_base(16), 128, wb.VALID),
+                     (stale, shared_base(17), 128, wb.VALID)])
+
+    s.phase("running warps")
+    # Every core keeps missing on the retiring handle until its fetches have
+    # been answered, so fills of the handle arrive between retire_valid and
+    # each slice's walk. A comparison armed at retire_valid would block them,
+    # and the fetches would replay until the bench's timeout.
+    s.axi_mode(REORDER | INTERLEAVE, latency=(20, 60), gap=10)
+    s.drain_mode(delay=(0, 24), hold=50)
+    for port in range(wb.PORTS):
+        lines = [(8 * port + j) % 128 for j in range(12)]
+        s.stream(port, [(running, (line << 2) | (port & 3)) for line in lines],
+                 stall=30, flags=STOP_ON_DRAIN)
+    s.wait(60)
+    s.retire_arm(running)
+    s.retire(running)
+    s.drain_wait(running)
+    s.wait_retirement_end()
+    s.wait_idle()
+    s.retire_arm(running, False)
+    s.expect_state(running, wb.FREE)
+    s.ring_wait()
+
+    s.phase("stale fill")
+    # Core 0 acknowledges with a miss open, and the fabric holds the line
+    # until the walk has passed its set (set 0, walked first). The fix blocks
+    # the install, and the fetch ends with an error fill. Without the fix the
+    # old line stays in slice 0, and the reused handle hits it.
+    line = stale & 0x7F
+    assert wb.slice_set(stale, line << 2) == 0
+    old = s.model.outcome(stale, line << 2)
+    s.drain_mode(manual=True)
+    s.axi_mode(HOLD)
+    s.stream(0, [(stale, line << 2)], outcomes=[wb.Outcome(wb.EITHER, old.data)])
+    s.axi_wait(1, timeout=200)
+    s.retire_arm(stale)
+    s.retire(stale)
+    s.drain_wait(stale)
+    s.drain_ack(force=True)
+    s.model.table.all_drained()
+    s.wait(60)
+    s.axi_mode(latency=(2, 2))
+    s.wait_retirement_end(tries=120)
+    s.wait_idle()
+    s.retire_arm(stale, False)
+    s.expect_state(stale, wb.FREE)
+    s.ring_wait()
+
+    s.phase("reuse")
+    s.write_entries([(stale, shared_base(18), 128, wb.VALID)])
+    s.axi_mark()
+    s.stream(0, [(stale, (line << 2) | chunk) for chunk in range(4)], flags=SERIAL)
+    s.wait_idle()
+    s.axi_expect(s.physical(stale, line << 2), 1)
+    s.end()
+    return s
+
+
 RUNS = [run_workload, run_miss, run_install_race, run_errors, run_retire,
-        run_retire_busy, run_core_reset, run_ring_reset, run_ring, run_mixed]
+        run_retire_busy, run_core_reset, run_ring_reset, run_ring, run_mixed,
+        run_erratum]
 
 
 def main():
diff -ruN a/tb/vectors/erratum.hex b/tb/vectors/erratum.hex
--- a/tb/vectors/erratum.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/vectors/erratum.hex	2026-12-21 02:04:33.808014592 +0000
@@ -0,0 +1,280 @@
+// Generated by model/make_vectors.py from model/whaleback_model.py; do not edit
+// erratum: stale fill during the walk, warps running into the retirement
+13_00_0000_00000001_00000000_00000000_6f70656e696e67202020202020202020
+08_c8_0000_40800000_00000000_00000010_00000000000000000000000000000000
+08_c8_0000_48800000_00000000_00000010_00000000000000000000000100000001
+08_c8_0000_50800000_00000000_00000010_00000000000000000000000100000001
+08_c8_0000_58800000_00000000_00000010_00000000000000000000000100000001
+08_c8_0000_60800000_00000000_00000010_00000000000000000000000100000001
+08_c8_0000_68800000_00000000_00000010_00000000000000000000000100000001
+15_00_0000_00000000_00000fa0_00000000_00000000000000000000000000000000
+06_00_0001_413ff000_00012000_00000003_00000000ffffffff0000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+06_00_0001_417ff000_00140000_00000003_00000000ffffffff0000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+01_00_03ff_00003e00_00000000_00000000_94873d845aa4bf60598a6ccc8ddfd3bb
+02_00_0001_0000000c_00000001_00000000_00000000000000000000000000000000
+04_00_0000_00000000_00001770_00000000_00000000000000000000000000000000
+01_00_03ff_00003fff_00000000_00000000_860dfbe27fd86c480d6643ea14d7ae57
+02_01_0001_0000000f_00000001_00000000_00000000000000000000000000000000
+04_00_0000_00000000_00001770_00000000_00000000000000000000000000000000
+06_00_0001_41000000_ffffffc0_00000003_00000000ffffffff0000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+06_00_0001_414c6000_00102021_00000003_00000000ffffffff0000000000000000
+06_00_0001_415e9000_00102023_00000003_00000000ffffffff0000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+13_00_0000_00000002_00000000_00000000_72756e6e696e67207761727073202020
+09_03_0000_00000014_0000003c_0000000a_00000000000000000000000000000000
+0f_0f_0000_00000000_00000018_00000032_00000000000000000000000000000000
+01_00_00c6_00000000_00000000_00000000_9c8f74e1aaa44df79e6cbcdfaf72153c
+01_00_00c6_00000004_00000000_00000000_2732d15835189d0ecec62f6e67ad5051
+01_00_00c6_00000008_00000000_00000000_145c38305d7c2d4bbeccd11bc306202a
+01_00_00c6_0000000c_00000000_00000000_4dadcd8fd4c1f205d15d6dc2a34b5e06
+01_00_00c6_00000010_00000000_00000000_847d13473e7314f082b0a357b8447b18
+01_00_00c6_00000014_00000000_00000000_07487b87303b640a8e5df4c09160e818
+01_00_00c6_00000018_00000000_00000000_34c1c7f1f87f238335e7d3b3a549174d
+01_00_00c6_0000001c_00000000_00000000_8eb3e50008d475e4b729c8cdae39e4bc
+01_00_00c6_00000020_00000000_00000000_c0b995f2c4b0502f4d077c7f2a68cd7f
+01_00_00c6_00000024_00000000_00000000_4574a19a9638eba849a46c3bd9251abc
+01_00_00c6_00000028_00000000_00000000_6c683a43ec6e2b307e6cd8600d24c770
+01_00_00c6_0000002c_00000000_00000000_f34ae08bcc7badf445fafa325f7ffecc
+02_00_000c_0000001a_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000021_00000000_00000000_ed83c5db77574c43351385baeb87e152
+01_00_00c6_00000025_00000000_00000000_530309d020ae4596f54dbb2d36860f2a
+01_00_00c6_00000029_00000000_00000000_7f2f9f4f04232c8e393d6015f1e74147
+01_00_00c6_0000002d_00000000_00000000_f18deeaaa8c9d22d6d005d4826f4c096
+01_00_00c6_00000031_00000000_00000000_342d8ea23e6bb6161cb2944c818f622b
+01_00_00c6_00000035_00000000_00000000_1b124a4f0b527e6be38149c1eac3514d
+01_00_00c6_00000039_00000000_00000000_dd5d8fee857048acb5e14c5faec54444
+01_00_00c6_0000003d_00000000_00000000_92e88510a637b3b26ae47b65e446f31a
+01_00_00c6_00000041_00000000_00000000_a018f8d0bd7e940f7912cf969ef56eed
+01_00_00c6_00000045_00000000_00000000_913e5d492cec1aae899b56cc769f3364
+01_00_00c6_00000049_00000000_00000000_e6d7aa42b77b26f7328d481c54d6e5d6
+01_00_00c6_0000004d_00000000_00000000_3ce810b8c225a3c6cb87999137ac4bb4
+02_01_000c_00000027_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000042_00000000_00000000_495408db72ac25aa98f76442a77c12af
+01_00_00c6_00000046_00000000_00000000_7c3cd82f888fe3840189a71c797129a8
+01_00_00c6_0000004a_00000000_00000000_5fad394ef163656e40b058ea1a7ed6cb
+01_00_00c6_0000004e_00000000_00000000_8f854e04c83fb471b5173668edfc9e25
+01_00_00c6_00000052_00000000_00000000_a80891591ef8a114ca6fd16f362aab6c
+01_00_00c6_00000056_00000000_00000000_18f8b54aa4f0bbed3efe14e093b71b28
+01_00_00c6_0000005a_00000000_00000000_fd7342c19feadf5f359b3cf41bcecdea
+01_00_00c6_0000005e_00000000_00000000_7b30185db1b7f746da56305f814762b1
+01_00_00c6_00000062_00000000_00000000_9cb583a278cbedb93151393ae3860b85
+01_00_00c6_00000066_00000000_00000000_049ad1370ef2eed450becacfc9b25eae
+01_00_00c6_0000006a_00000000_00000000_5ac0e278c53dc9fb4c88abc92f8cfcb9
+01_00_00c6_0000006e_00000000_00000000_fb22cacaad5647761f79deaeb40976c9
+02_02_000c_00000034_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000063_00000000_00000000_b3aca4b4e7a4cf2c9bad408775f9514a
+01_00_00c6_00000067_00000000_00000000_553167c7e33442609c11f2d766d4ea51
+01_00_00c6_0000006b_00000000_00000000_c4978f2505be532f33988e87f90794d9
+01_00_00c6_0000006f_00000000_00000000_d66c5bda71ae0eb3850527e3d95a36b3
+01_00_00c6_00000073_00000000_00000000_20d0d8b5cca2581027ac84f02e2f44dd
+01_00_00c6_00000077_00000000_00000000_9acfb64dc0bac095d23a75d1005c814e
+01_00_00c6_0000007b_00000000_00000000_7d2f85c5fb11fa13dd3770b3698d5073
+01_00_00c6_0000007f_00000000_00000000_11565e8564559500d5f4a5905cf444b1
+01_00_00c6_00000083_00000000_00000000_918aac6716e65f92212134f86655cffa
+01_00_00c6_00000087_00000000_00000000_ad5838b20e5072b6bd1ed1b53310c731
+01_00_00c6_0000008b_00000000_00000000_9696b3af78304da0d32de503a499ec01
+01_00_00c6_0000008f_00000000_00000000_6554fc7986545b624a4c411e864a0dd7
+02_03_000c_00000041_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000080_00000000_00000000_270b177042a670c04d0f26668db04f13
+01_00_00c6_00000084_00000000_00000000_13ed27d075a435da1e18607091ac3e19
+01_00_00c6_00000088_00000000_00000000_335a804293d6a671ae2718b53645e704
+01_00_00c6_0000008c_00000000_00000000_7c418d5cfb07148f39a25f382fb2e145
+01_00_00c6_00000090_00000000_00000000_3b9dc920e8213a7396da01f57b57e8fa
+01_00_00c6_00000094_00000000_00000000_133f6dfa0bfefc4b8c64242f5dca30e8
+01_00_00c6_00000098_00000000_00000000_8c4f8d476f9cc58e7560b7e5bde96ca6
+01_00_00c6_0000009c_00000000_00000000_003bf3db10782f0fb5bcb0115bfc4193
+01_00_00c6_000000a0_00000000_00000000_0bcba2bebadaae26e0185752ea532199
+01_00_00c6_000000a4_00000000_00000000_8cffca22b5eb351e4b73849bc0dc827a
+01_00_00c6_000000a8_00000000_00000000_b129fcbb86e5ae02725030f6f718544b
+01_00_00c6_000000ac_00000000_00000000_92db6927717fa302244cadc36b279c7a
+02_04_000c_0000004e_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_000000a1_00000000_00000000_6076bde83fca2cb226717166bb87e8de
+01_00_00c6_000000a5_00000000_00000000_3e955efb4b245647471756b91197bcc3
+01_00_00c6_000000a9_00000000_00000000_f45b8768db31f3df4217aaa0224e1385
+01_00_00c6_000000ad_00000000_00000000_fe88a115cef80892f0b1fa8f27211955
+01_00_00c6_000000b1_00000000_00000000_76005f416cbaccfa0d48320bf99bfb70
+01_00_00c6_000000b5_00000000_00000000_f8b7055627e4f1585b25cf839b351292
+01_00_00c6_000000b9_00000000_00000000_d1d5785888a9b4a00b50bddeadc34037
+01_00_00c6_000000bd_00000000_00000000_e0763d4184f67cb422ba8a60db9dd6e5
+01_00_00c6_000000c1_00000000_00000000_e2d9431951c6cf157ded57dd8d78ac08
+01_00_00c6_000000c5_00000000_00000000_d0fc0c00d4001526c9ac8cbcf2067f5a
+01_00_00c6_000000c9_00000000_00000000_c6bdd4d5c1d7d03b926af8bc8fa676bb
+01_00_00c6_000000cd_00000000_00000000_2ad9cc442dd4f97535637d5c56c36e1d
+02_05_000c_0000005b_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_000000c2_00000000_00000000_6bbada6f7d6ebaec12153d8d67401464
+01_00_00c6_000000c6_00000000_00000000_2e07900d5b880d8ee2e87259975de45f
+01_00_00c6_000000ca_00000000_00000000_154529bdbbe0dc721c8712119057308e
+01_00_00c6_000000ce_00000000_00000000_738d4ef75e590373dfed7f62b29b658c
+01_00_00c6_000000d2_00000000_00000000_e758f5c7cd5a8c74183da3d49d432a4e
+01_00_00c6_000000d6_00000000_00000000_0672aa21e00346dd3160f156c8568fa5
+01_00_00c6_000000da_00000000_00000000_d464d4c26fabc9f363e1a27ac6809c64
+01_00_00c6_000000de_00000000_00000000_2617377f439cec4b6c449afb8044c1bc
+01_00_00c6_000000e2_00000000_00000000_1a94f61b9e5e1cc61b2dfb69e9604583
+01_00_00c6_000000e6_00000000_00000000_78b1c7305c0254138f78ad43f7a4b486
+01_00_00c6_000000ea_00000000_00000000_ea2c9c1e13ad09c1b369325729c79855
+01_00_00c6_000000ee_00000000_00000000_875566f3524cf25a1324e4d4b5a94bb0
+02_06_000c_00000068_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_000000e3_00000000_00000000_507b860b7ad3c0ad8fb73eef91e5bc52
+01_00_00c6_000000e7_00000000_00000000_b0eb660f3898d894e5d5158b726f1e1e
+01_00_00c6_000000eb_00000000_00000000_bfb7ff6d8add7401d12bba4b5f8170d6
+01_00_00c6_000000ef_00000000_00000000_eb46e9687c8b3e2252a820fc31d45e43
+01_00_00c6_000000f3_00000000_00000000_9b6432c5fba01ca7520da73555cbd3c7
+01_00_00c6_000000f7_00000000_00000000_8fc27400ffddf25da4435c6e5cde5425
+01_00_00c6_000000fb_00000000_00000000_7b0391d904063bf89bb9824ee3f0e5e6
+01_00_00c6_000000ff_00000000_00000000_a05f4b50162c7023caffd409ab532369
+01_00_00c6_00000103_00000000_00000000_74f53b491b049d133183c9340294bf94
+01_00_00c6_00000107_00000000_00000000_a18b7e203bf630e7585fc277b776149a
+01_00_00c6_0000010b_00000000_00000000_adbeeb6c7168c934e5ff86509894eaa6
+01_00_00c6_0000010f_00000000_00000000_a9e3e979e5ff25fa8e4073a1d7290df0
+02_07_000c_00000075_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000100_00000000_00000000_7e405de031aa31d8edd6a16f5e30990c
+01_00_00c6_00000104_00000000_00000000_050339b68bec626994815f5627cf81c2
+01_00_00c6_00000108_00000000_00000000_7595971fc0ac7debdcc7ebdd81c5024b
+01_00_00c6_0000010c_00000000_00000000_aec34fe35ba51048b413c5490e1d92ce
+01_00_00c6_00000110_00000000_00000000_e1c0f6479cf016dc4bcfa7c4a9e6ac45
+01_00_00c6_00000114_00000000_00000000_bd3f4bf5675993c2be8acd970f26ca67
+01_00_00c6_00000118_00000000_00000000_d774efbcfba3a068ffc74f0d56ec55fe
+01_00_00c6_0000011c_00000000_00000000_69ba4a542a2b39867c2ae2d835059029
+01_00_00c6_00000120_00000000_00000000_84d55ec52437f8bd1e7cf299fba2ea8c
+01_00_00c6_00000124_00000000_00000000_c5e30ae1bdbf6bd85423fe8f474c30a4
+01_00_00c6_00000128_00000000_00000000_251e4d7e3ae473817aa48d6f9759fa23
+01_00_00c6_0000012c_00000000_00000000_f919cab14acfde9ea94c2f787cf69d80
+02_08_000c_00000082_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000121_00000000_00000000_637181f6bebcfe6be256cd9136bfec8b
+01_00_00c6_00000125_00000000_00000000_1066d4eae3b75cf97241954d0858f17e
+01_00_00c6_00000129_00000000_00000000_6f9253a647d419e2372a971347d1c50c
+01_00_00c6_0000012d_00000000_00000000_16a9abec657282f2c622a7c06a52512d
+01_00_00c6_00000131_00000000_00000000_74394d7d0a2e35a3ce4c862a3b2d7939
+01_00_00c6_00000135_00000000_00000000_0c088fbeeefa1ad09cc0b54de996e915
+01_00_00c6_00000139_00000000_00000000_e29a232860fe44550de5bfad37972cbd
+01_00_00c6_0000013d_00000000_00000000_83305150bbcef8e186eefd7c7089e09c
+01_00_00c6_00000141_00000000_00000000_d2b98632ad26f48b61a602da6c037901
+01_00_00c6_00000145_00000000_00000000_e5e0e51f2f57397b12b91a16b13c01c9
+01_00_00c6_00000149_00000000_00000000_999d976c2426ac7479cc0edf77c61f54
+01_00_00c6_0000014d_00000000_00000000_5458e2b9e1744ae842ff3b859ea922f4
+02_09_000c_0000008f_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000142_00000000_00000000_1c877ccd05ba9c778ba81bfaf398925c
+01_00_00c6_00000146_00000000_00000000_aa5461f4f9aa60e86d67abb4d309505d
+01_00_00c6_0000014a_00000000_00000000_07f7b6fd6f132120640b64e71707bfa6
+01_00_00c6_0000014e_00000000_00000000_d42ac9a54498842fb7be070dc51ec877
+01_00_00c6_00000152_00000000_00000000_51a1bfc7364346d64023f496d6ffff1e
+01_00_00c6_00000156_00000000_00000000_160e99631d6bfc2d8299c3a3a4a9d637
+01_00_00c6_0000015a_00000000_00000000_ddc1c5f61ae952c59ae2d0dbf084dc90
+01_00_00c6_0000015e_00000000_00000000_e927155a7456ca6af46af90cb351ff17
+01_00_00c6_00000162_00000000_00000000_eb42d268f067b1db4f9e8c59051db4b4
+01_00_00c6_00000166_00000000_00000000_f4201ff3ab69a79c753436e68e564314
+01_00_00c6_0000016a_00000000_00000000_3c9f3f38c16175d61398df90bbc648fb
+01_00_00c6_0000016e_00000000_00000000_04e0a266737ad006f9ce6b5e21f08407
+02_0a_000c_0000009c_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000163_00000000_00000000_a9cf5f41a77a319fc3dd02ac047465e7
+01_00_00c6_00000167_00000000_00000000_d7994de18fb59b54aeed4a9e73d78eac
+01_00_00c6_0000016b_00000000_00000000_54627cdc090dde20f83ca06cfa9497fd
+01_00_00c6_0000016f_00000000_00000000_53d49737234bc4e7021b13d2e8b6e204
+01_00_00c6_00000173_00000000_00000000_173ea41e1aa311e840b90b7301707c41
+01_00_00c6_00000177_00000000_00000000_f81f9157a60866be065015692f3eae97
+01_00_00c6_0000017b_00000000_00000000_f6a17f91d3e071772269693ccd975bd7
+01_00_00c6_0000017f_00000000_00000000_bed88565d494a973ca99c7ae385a86b4
+01_00_00c6_00000183_00000000_00000000_5705ff71685f22bf129496220d90412e
+01_00_00c6_00000187_00000000_00000000_5b30267de73e553cef36aa15fff24316
+01_00_00c6_0000018b_00000000_00000000_6ee05f19f857b5c3fa64d6ba7981838a
+01_00_00c6_0000018f_00000000_00000000_a0690dc56ce41710e9fcc87ace02bd5b
+02_0b_000c_000000a9_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_00000180_00000000_00000000_5ce9dc4149c39f13790ec3d816e71c42
+01_00_00c6_00000184_00000000_00000000_e9464dead169446fd480756e40c15703
+01_00_00c6_00000188_00000000_00000000_e65e685b1294e963df93e526b6601354
+01_00_00c6_0000018c_00000000_00000000_80ba7aaf8278245164aa9a54353e2d70
+01_00_00c6_00000190_00000000_00000000_0bb783861bf43f9d59ac1910bb65e7e0
+01_00_00c6_00000194_00000000_00000000_78d2f76be6352e7d140ce87518fbade3
+01_00_00c6_00000198_00000000_00000000_952f4242665adde5e4c455c21c22436f
+01_00_00c6_0000019c_00000000_00000000_fab0a5c36a6d65acc7fe038172926727
+01_00_00c6_000001a0_00000000_00000000_9a31acbb5111704d2a870698e249898f
+01_00_00c6_000001a4_00000000_00000000_7079114ba6864d0346c9b40ac33bdc38
+01_00_00c6_000001a8_00000000_00000000_4d22b750634ae7b96cac6d215a640ea5
+01_00_00c6_000001ac_00000000_00000000_792ea5411211f34d9026e241d74a0f3c
+02_0c_000c_000000b6_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_000001a1_00000000_00000000_378d32719a4c1b93db509f5603d41dbc
+01_00_00c6_000001a5_00000000_00000000_194e268f5fc465aef1269abc558c650c
+01_00_00c6_000001a9_00000000_00000000_e75b7830bf4bca9e916a393137faac9c
+01_00_00c6_000001ad_00000000_00000000_dde043fe8d9b20fa1581b3d0806c68a6
+01_00_00c6_000001b1_00000000_00000000_fc91de85aff85575e674fd3f02af04d5
+01_00_00c6_000001b5_00000000_00000000_a52b2f9876af98f5d46baff8c3cb2268
+01_00_00c6_000001b9_00000000_00000000_5bd1a041626de263df9488ae849a143f
+01_00_00c6_000001bd_00000000_00000000_21e0376cfa3d8fa2eef77cf410306045
+01_00_00c6_000001c1_00000000_00000000_c7a144671b53d7aa5bb471060beea90a
+01_00_00c6_000001c5_00000000_00000000_195416d06130ae4d7b0240e3d6d112f6
+01_00_00c6_000001c9_00000000_00000000_0fb1b27b9b855b986c40c80b4d895cfa
+01_00_00c6_000001cd_00000000_00000000_c2d6b7eb50f14a0703730963b9785932
+02_0d_000c_000000c3_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_000001c2_00000000_00000000_f21af698fef8fc71c3ffb7ed7070347f
+01_00_00c6_000001c6_00000000_00000000_8f74473fad63fadeda748e58869b77c7
+01_00_00c6_000001ca_00000000_00000000_3a76aa2ffb10ec01777711233e558dab
+01_00_00c6_000001ce_00000000_00000000_7faa2100dbaf77624f7dc8db9cbdd954
+01_00_00c6_000001d2_00000000_00000000_a27866baf01c64a94e490cd12b3644d7
+01_00_00c6_000001d6_00000000_00000000_9253b5abce1831354259c951e2dc9fd2
+01_00_00c6_000001da_00000000_00000000_e8bcc0dcc45176b2d8e9e420e1b9be0f
+01_00_00c6_000001de_00000000_00000000_7ab10a6a4e3ce82466dcae90831de4be
+01_00_00c6_000001e2_00000000_00000000_70c0d75aeed355ecce903c5498aae7b7
+01_00_00c6_000001e6_00000000_00000000_09620164b41d1bd4e083517a8916aac1
+01_00_00c6_000001ea_00000000_00000000_055353869bc76ba23dae8685ddce4d1b
+01_00_00c6_000001ee_00000000_00000000_862ba6b4dd8ad1991388d423f03f3373
+02_0e_000c_000000d0_00000001_0000011e_00000000000000000000000000000000
+01_00_00c6_000001e3_00000000_00000000_d46adca2c2d6a7c08cd23c01d9859bc6
+01_00_00c6_000001e7_00000000_00000000_204132fb2c0a488676eced4d279e9310
+01_00_00c6_000001eb_00000000_00000000_b825123572c967059b98abc9809b243d
+01_00_00c6_000001ef_00000000_00000000_8d2b209a4b0787f70ec92f1f2ed9039f
+01_00_00c6_000001f3_00000000_00000000_87a1a95823da57bd25718bab4fa6e07c
+01_00_00c6_000001f7_00000000_00000000_0939442d3cb56cdd598a8b9782b2e87b
+01_00_00c6_000001fb_00000000_00000000_f7f3dc1962ee1af63fe91493f67077d9
+01_00_00c6_000001ff_00000000_00000000_83a0e99c14d7da2d9d56e10709e48228
+01_00_00c6_00000003_00000000_00000000_9b4af1b347ffdcff7706d7ec1230db00
+01_00_00c6_00000007_00000000_00000000_c814caeb7b14f1ca09c4d47029636672
+01_00_00c6_0000000b_00000000_00000000_45044e7b5f86e72728a195c8ad34f2f6
+01_00_00c6_0000000f_00000000_00000000_afd0522d9b51a519fee7f887aba6505d
+02_0f_000c_000000dd_00000001_0000011e_00000000000000000000000000000000
+05_00_0000_00000000_0000003c_00000000_00000000000000000000000000000000
+17_01_00c6_00000000_00000000_00000000_00000000000000000000000000000000
+06_00_0001_420c6000_00000000_00000003_00000000ffffffff0000000000000000
+11_0f_00c6_00000000_00000190_00000000_00000000000000000000000000000000
+08_50_0000_40800000_00000000_00000010_00000000000000008000000000000000
+06_00_0001_400c6000_00000000_00000003_00000000ffffffff00000000ffffffc0
+06_00_0001_404c6000_00000000_00000003_00000000ffffffff0000000000002021
+06_00_0001_40800000_00000000_00000003_00000000ffffffff00000000000000c6
+04_00_0000_00000000_00001770_00000000_00000000000000000000000000000000
+17_00_00c6_00000000_00000000_00000000_00000000000000000000000000000000
+06_00_0001_404c6000_00000000_00000003_00000000003000000000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+13_00_0000_00000003_00000000_00000000_7374616c652066696c6c202020202020
+0f_0f_0001_00000000_0000000c_00000032_00000000000000000000000000000000
+09_04_0000_00000002_00000002_00000000_00000000000000000000000000000000
+01_02_01e9_000001a4_00000000_00000000_637633c7faf136e74f63e41415051b5d
+02_00_0001_000000f9_00000001_00000000_00000000000000000000000000000000
+0a_00_0000_00000000_00000001_000000c8_00000000000000000000000000000000
+17_01_01e9_00000000_00000000_00000000_00000000000000000000000000000000
+06_00_0001_421e9000_00000000_00000003_00000000ffffffff0000000000000000
+11_0f_01e9_00000000_00000190_00000000_00000000000000000000000000000000
+10_0f_0001_00000000_00000000_00000000_00000000000000000000000000000000
+05_00_0000_00000000_0000003c_00000000_00000000000000000000000000000000
+09_00_0000_00000002_00000002_00000000_00000000000000000000000000000000
+08_78_0000_40800000_00000000_00000010_00000000000000008000000000000000
+06_00_0001_401e9000_00000000_00000003_00000000ffffffff00000000ffffffc0
+06_00_0001_405e9000_00000000_00000003_00000000ffffffff0000000000002023
+06_00_0001_40800000_00000000_00000003_00000000ffffffff00000000000001e9
+04_00_0000_00000000_00001770_00000000_00000000000000000000000000000000
+17_00_01e9_00000000_00000000_00000000_00000000000000000000000000000000
+06_00_0001_405e9000_00000000_00000003_00000000003000000000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+13_00_0000_00000004_00000000_00000000_72657573652020202020202020202020
+06_00_0001_415e9000_00102025_00000003_00000000ffffffff0000000000000000
+07_00_0000_00000000_00000bb8_00000000_00000000000000000000000000000000
+0b_00_0000_00000000_00000000_00000000_00000000000000000000000000000000
+01_00_01e9_000001a4_00000000_00000000_9493d35f856dacaa4f8d893192b23e3c
+01_00_01e9_000001a5_00000000_00000000_ced57b79702359f7786961f185e8d92c
+01_00_01e9_000001a6_00000000_00000000_6d6544afd64cba05ce7cb0d65a84a94e
+01_00_01e9_000001a7_00000000_00000000_02f7f3ec1037670255542f4e7fb75f19
+02_00_0004_0000010e_00000001_00000200_00000000000000000000000000000000
+04_00_0000_00000000_00001770_00000000_00000000000000000000000000000000
+0c_00_0000_00000001_00000001_00000000_00000000000000000000002600000029
+14_00_0000_00000000_00000000_00000000_00000000000000000000000000000000
diff -ruN a/tb/vectors/erratum_mem.hex b/tb/vectors/erratum_mem.hex
--- a/tb/vectors/erratum_mem.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/vectors/erratum_mem.hex	2026-12-21 02:04:33.817598370 +0000
@@ -0,0 +1,135 @@
+// Generated by model/make_vectors.py from model/whaleback_model.py; do not edit
+// flags, rresp, line address, then beats 1 and 0
+0000000000012f80_ed560b4920530c26514309c88cf59eee583efa209f1db8a6eca02d44500189e8_11e7b2cdfc00eb5b904b50db685b2f5d94873d845aa4bf60598a6ccc8ddfd3bb
+0000000000012fff_860dfbe27fd86c480d6643ea14d7ae575bd0801420e38cc15265eaca9fa3aeee_f95baf22ee436e3e24db7b09819b1f2ccfdb520c96af6a365633e66059cb0228
+00000021ffffffc0_9b4af1b347ffdcff7706d7ec1230db0035cb3784ee58355c7c70f4e079e17dfb_83b31060df85cf1391d361097f2feaf69c8f74e1aaa44df79e6cbcdfaf72153c
+00000021ffffffc1_c814caeb7b14f1ca09c4d47029636672d5d90089022090b03d21add22f3fb30d_415ee56777cb14b7100d07c0f0eaba4c2732d15835189d0ecec62f6e67ad5051
+00000021ffffffc2_45044e7b5f86e72728a195c8ad34f2f6d4f7a58a8c232816a334a00274fdadd7_d48719635b889c0c5f467328e478d71f145c38305d7c2d4bbeccd11bc306202a
+00000021ffffffc3_afd0522d9b51a519fee7f887aba6505dc3cd2a80d35b8c00a1428e4c445169f2_747e3f5c55a843e6a47195ebd4b6f1cd4dadcd8fd4c1f205d15d6dc2a34b5e06
+00000021ffffffc4_e5668b18780281861408400db6ee46b7583c1f584af61f13b95d25acd4bab73b_a0c357642227e21ac00fa237a1951e68847d13473e7314f082b0a357b8447b18
+00000021ffffffc5_c4ba1ca45b7a6a7c0b102868b08b02693c53d8b37186bd5fe7a908d195ff6d0a_f74bfb84ea6575048f8f1f500e371ded07487b87303b640a8e5df4c09160e818
+00000021ffffffc6_affdb70ab36d941dcddbdc3e21862a28d7da44a943659f5c7b6340ee87957d7c_999e95d430845a934677cc68a284c28634c1c7f1f87f238335e7d3b3a549174d
+00000021ffffffc7_ea43f007f8fd9b92027bed349f424ed3af50365ec25b9460fe060f2810068efc_644fd522290ecdf802df234518325ba98eb3e50008d475e4b729c8cdae39e4bc
+00000021ffffffc8_fe5f131b7415b24b8f74109fd06b3f964acc01ff39f0c75f0866a293f8a90608_ed83c5db77574c43351385baeb87e152c0b995f2c4b0502f4d077c7f2a68cd7f
+00000021ffffffc9_c9d2f68c758e062392d735f762b671e2bb505161bd70aec99d01618c6d82c0bf_530309d020ae4596f54dbb2d36860f2a4574a19a9638eba849a46c3bd9251abc
+00000021ffffffca_a6ed74a4ba581a0700ad55e2a5be132c0c21b143e505cb2f3483229845246c92_7f2f9f4f04232c8e393d6015f1e741476c683a43ec6e2b307e6cd8600d24c770
+00000021ffffffcb_5d6fe91464b21280268d646c6e9a7214f408589e81bffa65d9dcfe3a4903e2ca_f18deeaaa8c9d22d6d005d4826f4c096f34ae08bcc7badf445fafa325f7ffecc
+00000021ffffffcc_f4707fdf392c2664bb9de40386468157f220c4f5582b8e92b8e5ddecba50bdfe_342d8ea23e6bb6161cb2944c818f622b79fce6feb274d12c15a75fdc0e0b631a
+00000021ffffffcd_37f79504c3bd1ac510c6095ce1031e7c4adae1ec6477083cd80864292ee3b635_1b124a4f0b527e6be38149c1eac3514dfb4cefd5a48fc4be77dacf41fb3b01e6
+00000021ffffffce_a6d7653efd99a793f0fa6394b9913b4754b7ada93caddb892d1e4142c4f3eb50_dd5d8fee857048acb5e14c5faec54444690025dc06ebd31ce9cbcf8f18e8b42d
+00000021ffffffcf_bc3e94d37fb914a79f57745af9394bfec6561203797888f4f59a9aed140ea21b_92e88510a637b3b26ae47b65e446f31a866915ddf5d6c2dabc56b3df6af7cd41
+00000021ffffffd0_c582f4b65badc515e25acd5e4cedc21b495408db72ac25aa98f76442a77c12af_a018f8d0bd7e940f7912cf969ef56eed3a724bf86bd7cb85ccc99da9243d7e87
+00000021ffffffd1_000de68b2a910a2f44193ceaf6020f937c3cd82f888fe3840189a71c797129a8_913e5d492cec1aae899b56cc769f3364cab8f32cd9868045fccc7fe9f85b34c2
+00000021ffffffd2_de03a3aad2cb1c3792f4560447adb5d65fad394ef163656e40b058ea1a7ed6cb_e6d7aa42b77b26f7328d481c54d6e5d67cd40ed3ee7531e71368327f1b6d6256
+00000021ffffffd3_3dd4b5e8425adbb4db9329d4216777588f854e04c83fb471b5173668edfc9e25_3ce810b8c225a3c6cb87999137ac4bb46a1a09ea43a1f5f2e7d03881103ae5ac
+00000021ffffffd4_0274b528eae953c0bcfe976d9de8e60aa80891591ef8a114ca6fd16f362aab6c_ed535ca6f19b473fc886738abc364caa2a5a2b9c7fa4c24d1738f29e94e35b3d
+00000021ffffffd5_5926f7101f8946acd58070a7e72a7ad518f8b54aa4f0bbed3efe14e093b71b28_729f2e7355768585f0711d65cd683519dbf4de3985f7480a6967890631f1755d
+00000021ffffffd6_ea8aad00a60161ebf1e7c00b92f8f213fd7342c19feadf5f359b3cf41bcecdea_0d51a20de2c0d313c469b5389b07f1f3070fd2a5b058c496ac8dcfbd12d35046
+00000021ffffffd7_a7ff5edf0d77f2318491765ab2fa9e157b30185db1b7f746da56305f814762b1_9190b7b5062b7540ac617cddb271b048b3b7542b73449e8ccf984726d6c88084
+00000021ffffffd8_b3aca4b4e7a4cf2c9bad408775f9514a9cb583a278cbedb93151393ae3860b85_827f9d347e7b4a432454263d469d9567bac6b88c907ccf5030a8b7b3710ee892
+00000021ffffffd9_553167c7e33442609c11f2d766d4ea51049ad1370ef2eed450becacfc9b25eae_f146aafdfbef057bc56503ea43cbe374c8a1f703e653b2250449db3384c51db4
+00000021ffffffda_c4978f2505be532f33988e87f90794d95ac0e278c53dc9fb4c88abc92f8cfcb9_a4cb9db8ee29e6c072f7aa286dd2fc47fd6a8945aad0ae63e6a039abbed75d75
+00000021ffffffdb_d66c5bda71ae0eb3850527e3d95a36b3fb22cacaad5647761f79deaeb40976c9_45d4fff5087b6b16caa262713bc06e719263cc74b5289cc020fef287297104f1
+00000021ffffffdc_20d0d8b5cca2581027ac84f02e2f44dd5b4affdea72963aa7ead16f86ba4f31d_352af57046e4852cf96e157caa1f5ac5f7cdb1b2eeed516e776314da92422009
+00000021ffffffdd_9acfb64dc0bac095d23a75d1005c814e32a51b7df9aa30a0638194283eeb6079_4ad78fc396bee6d6fad83b939d6697a1081f86ac44b2145922bdcd959e6133a6
+00000021ffffffde_7d2f85c5fb11fa13dd3770b3698d50737366c2b324a9e404d5dc0886f445c92b_9a5ba93dacc4213422378909866765eac384379dda2fcad7289909bba9c99f0c
+00000021ffffffdf_11565e8564559500d5f4a5905cf444b1d59888bbf96b9b3cb5b8e298b01bc40b_b51ef016b9cf08cd97bd2cd9b351d861410f32e60da72822cb15d7cb5b56749a
+00000021ffffffe0_918aac6716e65f92212134f86655cffa593928b8060716dd5e7587c12ed0b374_84d4f51e55b6adefcdc08b2fca422a3a270b177042a670c04d0f26668db04f13
+00000021ffffffe1_ad5838b20e5072b6bd1ed1b53310c731fa6e87d5bd105af256c14eed96ca6265_d85f4e1e27193686570ae395eefe0a9513ed27d075a435da1e18607091ac3e19
+00000021ffffffe2_9696b3af78304da0d32de503a499ec01b081ae70954c2ca8aac0b54579ca8c07_a5b76ea65eaf4ecc975846dc90640a8e335a804293d6a671ae2718b53645e704
+00000021ffffffe3_6554fc7986545b624a4c411e864a0dd7543f02005303a1d5215b463ad22207f6_b9033d99b69e1e7ce2254d427f9da57a7c418d5cfb07148f39a25f382fb2e145
+00000021ffffffe4_e789a25eb404ce3a09c5c804a8626c88979610b6c64ddc6eadc7db505acb5145_d06483b47bff6b0bd5291446cfc130ac3b9dc920e8213a7396da01f57b57e8fa
+00000021ffffffe5_f8059dc94703873198fc7d901b18a5ac9b018394208d1e03a8d1954d89915a98_ee4c66a6ec7a4ab435528a956828e995133f6dfa0bfefc4b8c64242f5dca30e8
+00000021ffffffe6_71a1f3315c7618f3e59c8cc9cc56ff8a4d8480141994a795349cdd247c6270f2_bf67551c8279a8bd8f435d9719003bc68c4f8d476f9cc58e7560b7e5bde96ca6
+00000021ffffffe7_a3f1a37aaf2f439c8fe8d045c26d7d16c392998da6955aa18cc3984698ba6a40_620e76935bd5f2428fdce36b90d0704f003bf3db10782f0fb5bcb0115bfc4193
+00000021ffffffe8_49f9b30b66d67787be95eb749e219e8980f8b39a340961614e17fa83515ac9e2_6076bde83fca2cb226717166bb87e8de0bcba2bebadaae26e0185752ea532199
+00000021ffffffe9_0120868b1d465d9a5a5283d035638cba39a249c3ebaef905ceeb72a398fc1ebe_3e955efb4b245647471756b91197bcc38cffca22b5eb351e4b73849bc0dc827a
+00000021ffffffea_8747c810e762d82e7806bfa8e4cfbca84a27fde3b52df103787fb7782c218606_f45b8768db31f3df4217aaa0224e1385b129fcbb86e5ae02725030f6f718544b
+00000021ffffffeb_10485d29d290be91fc4274b25134fa0545e0bb86d8a092cbb35da0e840690ac5_fe88a115cef80892f0b1fa8f2721195592db6927717fa302244cadc36b279c7a
+00000021ffffffec_d3d7184bf2275c845e75f57bde2f37adecf2dfaee0b53fa9ce57e8583765f99c_76005f416cbaccfa0d48320bf99bfb70345e0898046734b823c5a24ffc1d8139
+00000021ffffffed_91f585e6c66f95cb7e5e0b6a53819f41042f0c31435102eeec84aeb3aaa26497_f8b7055627e4f1585b25cf839b351292c36abbe419c8b59a5fcf0ac17968093e
+00000021ffffffee_d0c1653dc043a8bb0d52cc644a80c589ac8a497df2b95fa298e0a3d120ea145d_d1d5785888a9b4a00b50bddeadc340371c9834d589a6657e49dd9d4bb3a1a15a
+00000021ffffffef_0ca77b6198ba8017c751a23a235726ca28dde74a4916cdc209308796f31ade99_e0763d4184f67cb422ba8a60db9dd6e547019a4f7774c22e37bd73266dae03d1
+00000021fffffff0_db683fb64444629b9f713021b09b2fe46bbada6f7d6ebaec12153d8d67401464_e2d9431951c6cf157ded57dd8d78ac0801d9d355dcfe7416fac31330acaf623d
+00000021fffffff1_6e47ccb323e767c9a36bce647da56fc12e07900d5b880d8ee2e87259975de45f_d0fc0c00d4001526c9ac8cbcf2067f5a2c7dc145ad50472acb4e9a59164f0642
+00000021fffffff2_d40b19df3140fd2ac1936f58fbecee6f154529bdbbe0dc721c8712119057308e_c6bdd4d5c1d7d03b926af8bc8fa676bb123f9c6ad6f4e4a25cb3908351eb2a13
+00000021fffffff3_c37fbb204aaa1ec7961bac04e758f927738d4ef75e590373dfed7f62b29b658c_2ad9cc442dd4f97535637d5c56c36e1deca6a664d3505bf090f10360fb9c0f36
+00000021fffffff4_a088df0328bb8848d9b04881e8bb4ccbe758f5c7cd5a8c74183da3d49d432a4e_47531e3d5cf6491dd4dfd0f4caee796b8f393c2e150a69053e7f5234f2d7e778
+00000021fffffff5_83175a196b20394d6b41f4d06f4ff7670672aa21e00346dd3160f156c8568fa5_2638f0bad73914ee98b8cc84b6cfbaf9cf5f0d8e5b3a1d6d89b6fa727184b410
+00000021fffffff6_007ef2425e599bc1f565a07b42719628d464d4c26fabc9f363e1a27ac6809c64_35910223fd2ab4dbba325b53d2439001d9a53292fae00f7e5f4845b55f041738
+00000021fffffff7_4096067686c8d172124d691e461b5fbf2617377f439cec4b6c449afb8044c1bc_c8b161c9d37a281d5d4fd36002368ec3d204b76046f24880f29bf523e39fa63e
+00000021fffffff8_507b860b7ad3c0ad8fb73eef91e5bc521a94f61b9e5e1cc61b2dfb69e9604583_7b7be29f0286fb68f2b6a41275f5d240f6fd89b2545b91d79d67f0dc560c12a8
+00000021fffffff9_b0eb660f3898d894e5d5158b726f1e1e78b1c7305c0254138f78ad43f7a4b486_b24e08d1bffd29b9dcaf39f70cc74b85d5c6ceb0526ac5bd0228538fac73f5d3
+00000021fffffffa_bfb7ff6d8add7401d12bba4b5f8170d6ea2c9c1e13ad09c1b369325729c79855_14cd0019ad78f101842bfbb81ddfe8b18b537f6d5adea6ced2b6cf0b4c95ef02
+00000021fffffffb_eb46e9687c8b3e2252a820fc31d45e43875566f3524cf25a1324e4d4b5a94bb0_5c3b57e43626f257904ebc92d9096f14300c48519b5c113a5c6ec5caeb68e400
+00000021fffffffc_9b6432c5fba01ca7520da73555cbd3c788d669c1cfe7ad6e9951c7ff566ac629_41141ac68eb19755cab16f00f0053b264b62c2d6fabb7c0098758c8a7a7e5b93
+00000021fffffffd_8fc27400ffddf25da4435c6e5cde54255f60060e7d0a6fb1164e187adc1f4066_43240facbea29ac9912602b6b1648515775bc31077a6d8e57850d7fb6a8fe55c
+00000021fffffffe_7b0391d904063bf89bb9824ee3f0e5e60c244e441e355ab4e605249524209f5b_9d8ce469737bb0a36ee710d69303cc8de7bfb8edb23617ab57adba7dd4621364
+00000021ffffffff_a05f4b50162c7023caffd409ab532369a25a12223ccab124b1f56b951224e3dc_11a064fe8d43f1a6a79c888c10853a3e5090e839825294b6063a9079bc6372b2
+0000002200000000_74f53b491b049d133183c9340294bf94f084287c8d8387a6a871cde0ce3d6156_9dbfd7a2e4b5ccfc31a3f101e27784e67e405de031aa31d8edd6a16f5e30990c
+0000002200000001_a18b7e203bf630e7585fc277b776149a447b17c6bc8eef3dd08bfc371e072ccd_341518e24813f658b14d7d34790b3d8a050339b68bec626994815f5627cf81c2
+0000002200000002_adbeeb6c7168c934e5ff86509894eaa64cb923b31030fb69eebad22e236c2602_230d60fec8500fb06a80c49395a976f67595971fc0ac7debdcc7ebdd81c5024b
+0000002200000003_a9e3e979e5ff25fa8e4073a1d7290df01b0610a6bcd1feef17fa21bc28852abf_75bac8eec848057cd7f6e820a819f056aec34fe35ba51048b413c5490e1d92ce
+0000002200000004_871a16062592598a1c13faed99c12d3ef9b790c47e9fb230df7bcea061a31697_87ba212b2aec915fbd40c76552d34996e1c0f6479cf016dc4bcfa7c4a9e6ac45
+0000002200000005_901d4adea0e079c0efa66a02af267d15b1b2c7c5729d9fcf30869e34a1f2dba2_cdaea364f4691b3e219c81753086ad69bd3f4bf5675993c2be8acd970f26ca67
+0000002200000006_5af56c03d18a4d8f8cce8c284564db3426241790c8727370440d268330258f11_9d4d757550188dffdc7ad5b1bb3c8628d774efbcfba3a068ffc74f0d56ec55fe
+0000002200000007_a6aed9fafc08d571df8fa9de3423d2c2fc01c65eb6296de7abf73595a1a0f70f_e26bf2a18ff9dea6306ff00104298d2869ba4a542a2b39867c2ae2d835059029
+0000002200000008_02879c3faf86dc01d6c210ef8b6928dd90539e4ca26d34d666908f63f72ee376_637181f6bebcfe6be256cd9136bfec8b84d55ec52437f8bd1e7cf299fba2ea8c
+0000002200000009_eb8e79817af639b9593085a6f97ed6a4e2611f44d48993af56a16c2c3ecf19cb_1066d4eae3b75cf97241954d0858f17ec5e30ae1bdbf6bd85423fe8f474c30a4
+000000220000000a_bb15db0bacd9b88e3ac3dc6df6af6a6b31f75b6ebf60c7c973aa3f03287cf118_6f9253a647d419e2372a971347d1c50c251e4d7e3ae473817aa48d6f9759fa23
+000000220000000b_fceeeb337ac77b7717418b680066cf645870815401c3338bddd451ff4d8d40f5_16a9abec657282f2c622a7c06a52512df919cab14acfde9ea94c2f787cf69d80
+000000220000000c_ca2c6c359451a3828c4f4c7393f2bb883e793025ef1ee54a6e8aaa64b2062c98_74394d7d0a2e35a3ce4c862a3b2d793921f530250ff31076645196edbfd26b11
+000000220000000d_6401589257aabdffaf226737ab34d8ff40210ebd6d768b9a7aa860d972425ffc_0c088fbeeefa1ad09cc0b54de996e9158b134d44f457e06fd7d3d6bee1112c84
+000000220000000e_652638e56adce639a36e33870321678a10934b5495734845722ede68e67349df_e29a232860fe44550de5bfad37972cbd485c85076f7fa8ea5565834aafbc690c
+000000220000000f_1765df65553182f762c9c933ded2a4c05124e0628413eb6c8c3283b4a45c9020_83305150bbcef8e186eefd7c7089e09c2b2f152289e17bc53ffda8a947a12b27
+0000002200000010_00c4ce06043d5b5ffd3a4c61e5a1af6a1c877ccd05ba9c778ba81bfaf398925c_d2b98632ad26f48b61a602da6c037901d715a69a2e3a6a2f7b3108ad1ebcebc9
+0000002200000011_8e8cd313b3fe968e41ccae003d816ee9aa5461f4f9aa60e86d67abb4d309505d_e5e0e51f2f57397b12b91a16b13c01c9d747f0c78833bc095634785ac57ceb90
+0000002200000012_726ee303024f82460cd542fff4a06f5807f7b6fd6f132120640b64e71707bfa6_999d976c2426ac7479cc0edf77c61f54dcbba324306f94e8abce30466ca228a1
+0000002200000013_03feb9aa470490d2bf44207432effb49d42ac9a54498842fb7be070dc51ec877_5458e2b9e1744ae842ff3b859ea922f45aa6c0064b4da0d7c98cddf573f3a760
+0000002200000014_ce1dadbe89a0aced6049320636ed912151a1bfc7364346d64023f496d6ffff1e_8558369aa2031dbb8abd829586779a052727402f9cc61ef70eb6a0fcf9411ad7
+0000002200000015_c4cf5d4c53add0cf66222bedc1340b2d160e99631d6bfc2d8299c3a3a4a9d637_94ac65585c5c477854571f6ff0b0bcfddc758aed53b42f30fb5483df118cf118
+0000002200000016_4ef3aea0495e40f3fc876dbf98ade308ddc1c5f61ae952c59ae2d0dbf084dc90_391865b236af80ac39b3db99106fad02844577f722933758dfcb452f7177c2e0
+0000002200000017_6aa45d07cf8df08c8c7015d1eda3d1a5e927155a7456ca6af46af90cb351ff17_ed9c8fc03e4d326366999196b98d81a7dc799878f27ac4626ef1169bd88db64f
+0000002200000018_a9cf5f41a77a319fc3dd02ac047465e7eb42d268f067b1db4f9e8c59051db4b4_2d5c26b385f9e4e4881ef45ae022e5c94883eb2a83a8a71be5ed1a797c90ea46
+0000002200000019_d7994de18fb59b54aeed4a9e73d78eacf4201ff3ab69a79c753436e68e564314_61540f9a4f54c57f9835044cd15c3cd634f3befe12bb59acadf3af185f956aba
+000000220000001a_54627cdc090dde20f83ca06cfa9497fd3c9f3f38c16175d61398df90bbc648fb_eb583a4794e2c6911bda0cd2aa633fcbefe34ffef220a648d0ee20ac7cdfc1c1
+000000220000001b_53d49737234bc4e7021b13d2e8b6e20404e0a266737ad006f9ce6b5e21f08407_a929368d5e09cc9d5baa03ad0126b9a105f1b64461af1a990feb2c31e6923c83
+000000220000001c_173ea41e1aa311e840b90b7301707c41acd2fe9db5e8a95ecbee34a2374f9183_f9b64eb8dbe39d0faeb4e9afa5f87d6d4581b25149ea93ae8cdbd9a60d19c0bb
+000000220000001d_f81f9157a60866be065015692f3eae970d4793e30a5952c91ab79b71f0a402c7_badf7a1429dfde4e9e76f37f9bc20726ea5c168734c636ca51835317a80d8f73
+000000220000001e_f6a17f91d3e071772269693ccd975bd763420e3d5bf3dc109e12db6d7ab3aacd_222f058a976f3cb31cd696cc76abc21e2f8c97136b4e22033bb2a6ab4321adf7
+000000220000001f_bed88565d494a973ca99c7ae385a86b43cefc9a92cf66e7b41cf090d6865ced6_316798cbfd5d10a7d8f591e5f9d465975dc8e8c7c37ee7dbd4ac33ca8d1a885a
+0000002200000020_5705ff71685f22bf129496220d90412e3d30836c0ef224227e41ed6c36079a08_88f4a58aaec752eaa871c0ee5f8b94ef5ce9dc4149c39f13790ec3d816e71c42
+0000002200000021_5b30267de73e553cef36aa15fff24316085b84af93bf472be6832142e796291e_d422daee5f5bdde7ac58300b4ba2cb28e9464dead169446fd480756e40c15703
+0000002200000022_6ee05f19f857b5c3fa64d6ba7981838a3f8562ab422516facaae7deeba463f01_7a43f566fed1c7ebc6219121eaec8048e65e685b1294e963df93e526b6601354
+0000002200000023_a0690dc56ce41710e9fcc87ace02bd5bd867811256121324792559c32a61dd98_f17b9ae7d0f7b27990b7104547accffa80ba7aaf8278245164aa9a54353e2d70
+0000002200000024_21865aa1692269d3cabf162f7e2dccc49832368576058545dcc4c422d60be9bc_a5e0fbc40d87cb113e9db41ad2512b1a0bb783861bf43f9d59ac1910bb65e7e0
+0000002200000025_6e9dcc981e39c28968dffd724a35b98a72aacb3f6c2c90692390307dfa4d38b0_0350c09619faf30273a7b16671ada43e78d2f76be6352e7d140ce87518fbade3
+0000002200000026_3e7b20d87ec543c2042ee2454294cd39c3edf2471d16f6507fb9286c0aad9c1a_c1c27722ac9ec14238b76159958ead15952f4242665adde5e4c455c21c22436f
+0000002200000027_31ff5f8e295f3e9bd38df57176949d269105a42bff030cde6e86bc009754f4ec_18c916355cde38e24f2b380d34ad2decfab0a5c36a6d65acc7fe038172926727
+0000002200000028_7ea9d2452d72d24cc99efe636e48a07605fd7098da432ddc7fea953dbfcca604_378d32719a4c1b93db509f5603d41dbc9a31acbb5111704d2a870698e249898f
+0000002200000029_68aa828b41b562827c8a09177fbae976b6240ba8ebe6ca9a27396a7a90a5be3d_194e268f5fc465aef1269abc558c650c7079114ba6864d0346c9b40ac33bdc38
+000000220000002a_7ed1e2502a1653206df35dbea12a33ffa853baed2c843aba56bfdbe8ea5dc3f7_e75b7830bf4bca9e916a393137faac9c4d22b750634ae7b96cac6d215a640ea5
+000000220000002b_2ea4c2179dc0b5d0041df022755cf530dfa6250110f3f59798b381a64cf98c23_dde043fe8d9b20fa1581b3d0806c68a6792ea5411211f34d9026e241d74a0f3c
+000000220000002c_9e1e2753414c1e118b2d8d465a2571ba9b663f4cb8e25537aaefd81be7252d31_fc91de85aff85575e674fd3f02af04d502dcdb7a16f5aedd1e6ff08075423b44
+000000220000002d_29840fb84af34cb32a0c9ae579ae1cd2bbdebf7e3a96064d02eefcfac5024859_a52b2f9876af98f5d46baff8c3cb2268a2a317048c92a50a056b48106641eb61
+000000220000002e_db913169ef4a33dc63ae880662389fd4b268b738367b041ebd6fbfdc53c5ca57_5bd1a041626de263df9488ae849a143f810022c2f4041d980e3a098f0f166cbf
+000000220000002f_2fe16f0aeb86f7f525cdb5898c10d40eb7c94888ee404774ac831bd87ac6a749_21e0376cfa3d8fa2eef77cf4103060456e9a401a43a4523cd108d9f4534e7606
+0000002200000030_f6983ab6bff1eaf1573a74802642763ef21af698fef8fc71c3ffb7ed7070347f_c7a144671b53d7aa5bb471060beea90a1daa6179a819629549540b4e0647822a
+0000002200000031_8b9fdeec72dcd470d7c1cc66fbe9d2878f74473fad63fadeda748e58869b77c7_195416d06130ae4d7b0240e3d6d112f6f7cd33aac79446e8591720f57df8c95c
+0000002200000032_fd7467cb28caf4d9bf9eeca6ceb250e83a76aa2ffb10ec01777711233e558dab_0fb1b27b9b855b986c40c80b4d895cfa603a1f4cdbea071d131bc4883575d60c
+0000002200000033_b800758b1ec9dc5dd6ef0d6b129d93c27faa2100dbaf77624f7dc8db9cbdd954_c2d6b7eb50f14a0703730963b97859320130f338a459e28dccaeac308fd6a8fa
+0000002200000034_dbe0e7b88ab5ca408679a8a753924284a27866baf01c64a94e490cd12b3644d7_9733119a989e42f2c8f3600f8dc3d997507d0621cf2591d30477dba1b18a34a4
+0000002200000035_c3061568d8da0cecea83b555755c7e049253b5abce1831354259c951e2dc9fd2_b386510acdabc64667004181e9b49ed777f668f4371bf84fabfba38a51848a9d
+0000002200000036_76a3538dc4ba3411aa6a49ae5a32fca9e8bcc0dcc45176b2d8e9e420e1b9be0f_cfcac78469ae5cbe302345798d6745fe419f9c575287140b44126febcb9a03cc
+0000002200000037_7756cf8888035ea765dbb9433ea65b427ab10a6a4e3ce82466dcae90831de4be_bf3c26206eebc125fdeef30e3351dd3a6bbbd4510336af22b2420b6f715ae8d6
+0000002200000038_d46adca2c2d6a7c08cd23c01d9859bc670c0d75aeed355ecce903c5498aae7b7_673ef2e29d83b68a9a2ae57f57fcf4625307fd57327b7082cf17cec7e1959c1e
+0000002200000039_204132fb2c0a488676eced4d279e931009620164b41d1bd4e083517a8916aac1_9e4b6e263ec4ceafefa050100d51e91c8d590c3ae860206c4cb43506b407f78d
+000000220000003a_b825123572c967059b98abc9809b243d055353869bc76ba23dae8685ddce4d1b_a4ef69b59cb391f93783a8af2a08471f5d9a5098cfb16af9ea186a8703226064
+000000220000003b_8d2b209a4b0787f70ec92f1f2ed9039f862ba6b4dd8ad1991388d423f03f3373_6631b8867661110d0096c556f913487d4ad865c4c6aab68447bb6da1c07a693a
+000000220000003c_87a1a95823da57bd25718bab4fa6e07cd4f6124c58c5f8ca8e9d95311db7aac8_148643675b2663abca0a698d59cb148a30ada834cf74ca82e2c10ff570f175c8
+000000220000003d_0939442d3cb56cdd598a8b9782b2e87b0e825a3b3c4085400d1a07d70b2790b8_e00e864f3691ca0c6d891e21817ace77fbfe7292de0f617ac2ef664b6e8137d1
+000000220000003e_f7f3dc1962ee1af63fe91493f67077d9939e92c374dd5f42743ae8347d3b93d6_2aac508c5a92dbe28cfbb4c9cbb394f15e3939f448a7abc7620b7a10bdda0ebb
+000000220000003f_83a0e99c14d7da2d9d56e10709e482284838f9144652cab505aea0ae12fcf874_34f612c8fdace977afc4812b2fcf125cf2d35cb8bc56ed5dd198d104274ac0d1
+0000002400000029_e86636ca2bc6ac3d9689087cbf98267df93f18de8fba1f3b4f2abc39ace4643b_d2892478dfe3bc071507308ecb94950f637633c7faf136e74f63e41415051b5d
+0000002600000029_02f7f3ec1037670255542f4e7fb75f196d6544afd64cba05ce7cb0d65a84a94e_ced57b79702359f7786961f185e8d92c9493d35f856dacaa4f8d893192b23e3c
+ff00000000000000_0000000000000000000000000000000000000000000000000000000000000000_0000000000000000000000000000000000000000000000000000000000000000
