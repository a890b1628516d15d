# Sangli-MMA sign-off settings that every speed grade shares: the register-file
# macro, inserted scan ports, clock-domain crossings and the seven-metal platform.
# signoff/sangli_mma.toml includes this file for both grades, and so does the
# study configuration; each sets the variable 'build' to its grade's build folder.

# the kit ships a model with other ports, so the project's own stands in; its
# Liberty is the kit's with the placeholder power tables taken out
# (scripts/macro_lib.py), since the specification takes each macro as 2.5 mW,
# which the limits' [power] section gives
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = "$build/platform/macro/fakeregfile_128x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the reset pins are asynchronous and feed only the two-flop reset synchronizers of their domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.upd_req", "u_ring.mask_ans", "u_ring_reset.stage2", "u_status.upd_ack", "u_status.mask_req"]
reason = "levels of the ring handshakes (update request and acknowledge, mask request and answer) and the ring's reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.en_reg", "u_ring.clear_hold", "u_status.held_status"]
reason = "held data: enables and clear bit are stable from the update request (or mask answer) until the core has captured them, the status copy from the acknowledge until the request falls"

# the seven-metal stack that the flow derives from the kit by removal
[platform]
lef = ["$build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "$build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
       "$build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds"]
