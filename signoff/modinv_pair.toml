# Tifton-MODINV pair sign-off
include = "signoff/modinv_pair.limits.toml"
design = "designs/modinv_pair.json"

[files]
synth = "build/pair/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/modinv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modinv_shift.sdc"]

# the hardened macro; its views come from the macro's routed run
[[macro]]
name = "modinv"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
