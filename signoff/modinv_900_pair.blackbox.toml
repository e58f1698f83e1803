# The hardened macro as a black box, before its views are built
[[macro]]
name = "modinv"
