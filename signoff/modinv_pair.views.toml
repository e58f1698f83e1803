# The hardened macro by the views of its routed run
[[macro]]
name = "modinv"
lef = "$views/modinv.lef"
gds = "build/flow/results/asap7/modinv/axi_eco/6_final.gds"
lib = { slow = "$views/modinv_ss.lib", typical = "$views/modinv_tt.lib", fast = "$views/modinv_ff.lib" }
