# The release builds' hashes as run 31 recorded them (leading 16 hex digits of each sha256; the GDS's with
# its header dates blanked), read by scripts/build_compare.py --recorded.
level,file,sha256,run
sangli_mma,6_final.def,61dee65ecb04b9f2,run 31 (release 1.3's build of 5c8ebd8)
sangli_mma,6_final.v,3e268e594aacb255,run 31 (release 1.3's build of 5c8ebd8)
sangli_mma,6_final.gds,ddd02accb49d3585,run 31 (release 1.3's build of 5c8ebd8)
sangli_mma-937,6_final.def,8db6c00f73e7c9eb,run 31 (release 1.3's build of 5c8ebd8)
sangli_mma-937,6_final.v,4a2f163a1e679814,run 31 (release 1.3's build of 5c8ebd8)
sangli_mma-937,6_final.gds,99b4c3c90e36a176,run 31 (release 1.3's build of 5c8ebd8)
sangli_mma-compact,6_final.def,3f15e8209c6abf76,run 31 (release 1.4's build of 846f553)
sangli_mma-compact,6_final.v,600d99135f363ee1,run 31 (release 1.4's build of 846f553)
sangli_mma-compact,6_final.gds,614082e1749f31b3,run 31 (release 1.4's build of 846f553)
