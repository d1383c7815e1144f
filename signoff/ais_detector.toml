include = "signoff/ais_detector.limits.toml"
design = "design.json"
patience = 4

# The flow's results; -D results=FOLDER judges another copy, such as an ECO's
[vars]
results = "build/flow/results/sky130hd/ais_detector/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/platform/sky130hd/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/platform/sky130hd/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# POWER FEEDS
# The chip's met5 has a VDD strap 50 um and a VSS strap 100 um above every multiple of 100 um
# from the block origin; each crossing with a met4 strap of the same net is a feed point. The
# two lists are written by scripts/power_sources.py from the floorplan database.
[power]
sources.VDD = [["met4", 41.860, 450.0], ["met4", 41.860, 550.0], ["met4", 41.860, 650.0], ["met4", 41.860, 750.0], ["met4", 41.860, 850.0], ["met4", 41.860, 950.0], ["met4", 41.860, 1050.0], ["met4", 41.860, 1150.0], ["met4", 100.740, 450.0], ["met4", 100.740, 550.0], ["met4", 100.740, 650.0], ["met4", 100.740, 1150.0], ["met4", 159.620, 450.0], ["met4", 159.620, 550.0], ["met4", 159.620, 650.0], ["met4", 159.620, 1150.0], ["met4", 218.500, 450.0], ["met4", 218.500, 550.0], ["met4", 218.500, 650.0], ["met4", 218.500, 1150.0], ["met4", 277.380, 450.0], ["met4", 277.380, 550.0], ["met4", 277.380, 650.0], ["met4", 277.380, 1150.0], ["met4", 336.260, 450.0], ["met4", 336.260, 550.0], ["met4", 336.260, 650.0], ["met4", 336.260, 1150.0], ["met4", 395.140, 450.0], ["met4", 395.140, 550.0], ["met4", 395.140, 650.0], ["met4", 395.140, 1150.0], ["met4", 454.020, 450.0], ["met4", 454.020, 550.0], ["met4", 454.020, 650.0], ["met4", 454.020, 1150.0], ["met4", 512.900, 450.0], ["met4", 512.900, 550.0], ["met4", 512.900, 650.0], ["met4", 512.900, 1150.0], ["met4", 571.780, 450.0], ["met4", 571.780, 550.0], ["met4", 571.780, 650.0], ["met4", 571.780, 1150.0], ["met4", 630.660, 450.0], ["met4", 630.660, 550.0], ["met4", 630.660, 650.0], ["met4", 630.660, 1150.0], ["met4", 689.540, 450.0], ["met4", 689.540, 550.0], ["met4", 689.540, 650.0], ["met4", 689.540, 1150.0], ["met4", 748.420, 450.0], ["met4", 748.420, 550.0], ["met4", 748.420, 650.0], ["met4", 748.420, 750.0], ["met4", 748.420, 850.0], ["met4", 748.420, 950.0], ["met4", 748.420, 1050.0], ["met4", 748.420, 1150.0], ["met4", 807.300, 450.0], ["met4", 807.300, 550.0], ["met4", 807.300, 650.0], ["met4", 807.300, 1150.0], ["met4", 866.180, 450.0], ["met4", 866.180, 550.0], ["met4", 866.180, 650.0], ["met4", 866.180, 1150.0], ["met4", 925.060, 450.0], ["met4", 925.060, 550.0], ["met4", 925.060, 650.0], ["met4", 925.060, 1150.0], ["met4", 983.940, 450.0], ["met4", 983.940, 550.0], ["met4", 983.940, 650.0], ["met4", 983.940, 1150.0], ["met4", 1042.820, 450.0], ["met4", 1042.820, 550.0], ["met4", 1042.820, 650.0], ["met4", 1042.820, 1150.0], ["met4", 1101.700, 450.0], ["met4", 1101.700, 550.0], ["met4", 1101.700, 650.0], ["met4", 1101.700, 1150.0], ["met4", 1160.580, 450.0], ["met4", 1160.580, 550.0], ["met4", 1160.580, 650.0], ["met4", 1160.580, 1150.0], ["met4", 1219.460, 450.0], ["met4", 1219.460, 550.0], ["met4", 1219.460, 650.0], ["met4", 1219.460, 1150.0], ["met4", 1278.340, 450.0], ["met4", 1278.340, 550.0], ["met4", 1278.340, 650.0], ["met4", 1278.340, 1150.0], ["met4", 1337.220, 450.0], ["met4", 1337.220, 550.0], ["met4", 1337.220, 650.0], ["met4", 1337.220, 1150.0], ["met4", 1396.100, 450.0], ["met4", 1396.100, 550.0], ["met4", 1396.100, 650.0], ["met4", 1396.100, 1150.0], ["met4", 1415.420, 1250.0], ["met4", 1415.420, 1350.0], ["met4", 1415.420, 1450.0], ["met4", 1415.420, 1550.0], ["met4", 1454.980, 450.0], ["met4", 1454.980, 550.0], ["met4", 1454.980, 650.0], ["met4", 1454.980, 750.0], ["met4", 1454.980, 850.0], ["met4", 1454.980, 950.0], ["met4", 1454.980, 1050.0], ["met4", 1454.980, 1150.0], ["met4", 1513.860, 450.0], ["met4", 1513.860, 550.0], ["met4", 1513.860, 650.0], ["met4", 1513.860, 1150.0], ["met4", 1572.740, 450.0], ["met4", 1572.740, 550.0], ["met4", 1572.740, 650.0], ["met4", 1572.740, 1150.0], ["met4", 1631.620, 450.0], ["met4", 1631.620, 550.0], ["met4", 1631.620, 650.0], ["met4", 1631.620, 1150.0], ["met4", 1690.500, 450.0], ["met4", 1690.500, 550.0], ["met4", 1690.500, 650.0], ["met4", 1690.500, 1150.0], ["met4", 1749.380, 450.0], ["met4", 1749.380, 550.0], ["met4", 1749.380, 650.0], ["met4", 1749.380, 1150.0], ["met4", 1808.260, 450.0], ["met4", 1808.260, 550.0], ["met4", 1808.260, 650.0], ["met4", 1808.260, 1150.0], ["met4", 1867.140, 450.0], ["met4", 1867.140, 550.0], ["met4", 1867.140, 650.0], ["met4", 1867.140, 1150.0], ["met4", 1926.020, 450.0], ["met4", 1926.020, 550.0], ["met4", 1926.020, 650.0], ["met4", 1926.020, 1150.0], ["met4", 1926.020, 1250.0], ["met4", 1926.020, 1350.0], ["met4", 1926.020, 1450.0], ["met4", 1926.020, 1550.0], ["met4", 1984.900, 450.0], ["met4", 1984.900, 550.0], ["met4", 1984.900, 650.0], ["met4", 1984.900, 1150.0], ["met4", 1984.900, 1250.0], ["met4", 1984.900, 1350.0], ["met4", 1984.900, 1450.0], ["met4", 1984.900, 1550.0], ["met4", 2043.780, 450.0], ["met4", 2043.780, 550.0], ["met4", 2043.780, 650.0], ["met4", 2043.780, 1150.0], ["met4", 2043.780, 1250.0], ["met4", 2043.780, 1350.0], ["met4", 2043.780, 1450.0], ["met4", 2043.780, 1550.0], ["met4", 2102.660, 450.0], ["met4", 2102.660, 550.0], ["met4", 2102.660, 650.0], ["met4", 2102.660, 1150.0], ["met4", 2102.660, 1250.0], ["met4", 2102.660, 1350.0], ["met4", 2102.660, 1450.0], ["met4", 2102.660, 1550.0], ["met4", 2161.540, 50.0], ["met4", 2161.540, 150.0], ["met4", 2161.540, 250.0], ["met4", 2161.540, 350.0], ["met4", 2161.540, 450.0], ["met4", 2161.540, 550.0], ["met4", 2161.540, 650.0], ["met4", 2161.540, 1150.0], ["met4", 2161.540, 1250.0], ["met4", 2161.540, 1350.0], ["met4", 2161.540, 1450.0], ["met4", 2161.540, 1550.0], ["met4", 2220.420, 50.0], ["met4", 2220.420, 150.0], ["met4", 2220.420, 250.0], ["met4", 2220.420, 350.0], ["met4", 2220.420, 450.0], ["met4", 2220.420, 550.0], ["met4", 2220.420, 650.0], ["met4", 2220.420, 750.0], ["met4", 2220.420, 850.0], ["met4", 2220.420, 950.0], ["met4", 2220.420, 1050.0], ["met4", 2220.420, 1150.0], ["met4", 2220.420, 1250.0], ["met4", 2220.420, 1350.0], ["met4", 2220.420, 1450.0], ["met4", 2220.420, 1550.0], ["met4", 2279.300, 50.0], ["met4", 2279.300, 150.0], ["met4", 2279.300, 250.0], ["met4", 2279.300, 350.0], ["met4", 2279.300, 450.0], ["met4", 2279.300, 550.0], ["met4", 2279.300, 650.0], ["met4", 2279.300, 750.0], ["met4", 2279.300, 850.0], ["met4", 2279.300, 950.0], ["met4", 2279.300, 1050.0], ["met4", 2279.300, 1150.0], ["met4", 2279.300, 1250.0], ["met4", 2279.300, 1350.0], ["met4", 2279.300, 1450.0], ["met4", 2279.300, 1550.0], ["met4", 2338.180, 50.0], ["met4", 2338.180, 150.0], ["met4", 2338.180, 250.0], ["met4", 2338.180, 350.0], ["met4", 2338.180, 450.0], ["met4", 2338.180, 550.0], ["met4", 2338.180, 650.0], ["met4", 2338.180, 750.0], ["met4", 2338.180, 850.0], ["met4", 2338.180, 950.0], ["met4", 2338.180, 1050.0], ["met4", 2338.180, 1150.0], ["met4", 2338.180, 1250.0], ["met4", 2338.180, 1350.0], ["met4", 2338.180, 1450.0], ["met4", 2338.180, 1550.0], ["met4", 2397.060, 50.0], ["met4", 2397.060, 150.0], ["met4", 2397.060, 250.0], ["met4", 2397.060, 350.0], ["met4", 2397.060, 450.0], ["met4", 2397.060, 550.0], ["met4", 2397.060, 650.0], ["met4", 2397.060, 750.0], ["met4", 2397.060, 850.0], ["met4", 2397.060, 950.0], ["met4", 2397.060, 1050.0], ["met4", 2397.060, 1150.0], ["met4", 2397.060, 1250.0], ["met4", 2397.060, 1350.0], ["met4", 2397.060, 1450.0], ["met4", 2397.060, 1550.0], ["met4", 2455.940, 50.0], ["met4", 2455.940, 150.0], ["met4", 2455.940, 250.0], ["met4", 2455.940, 350.0], ["met4", 2455.940, 450.0], ["met4", 2455.940, 550.0], ["met4", 2455.940, 650.0], ["met4", 2455.940, 750.0], ["met4", 2455.940, 850.0], ["met4", 2455.940, 950.0], ["met4", 2455.940, 1050.0], ["met4", 2455.940, 1150.0], ["met4", 2455.940, 1250.0], ["met4", 2455.940, 1350.0], ["met4", 2455.940, 1450.0], ["met4", 2455.940, 1550.0]]
sources.VSS = [["met4", 12.420, 500.0], ["met4", 12.420, 600.0], ["met4", 12.420, 700.0], ["met4", 12.420, 800.0], ["met4", 12.420, 900.0], ["met4", 12.420, 1000.0], ["met4", 12.420, 1100.0], ["met4", 71.300, 500.0], ["met4", 71.300, 600.0], ["met4", 71.300, 1100.0], ["met4", 130.180, 500.0], ["met4", 130.180, 600.0], ["met4", 130.180, 1100.0], ["met4", 189.060, 500.0], ["met4", 189.060, 600.0], ["met4", 189.060, 1100.0], ["met4", 247.940, 500.0], ["met4", 247.940, 600.0], ["met4", 247.940, 1100.0], ["met4", 306.820, 500.0], ["met4", 306.820, 600.0], ["met4", 306.820, 1100.0], ["met4", 365.700, 500.0], ["met4", 365.700, 600.0], ["met4", 365.700, 1100.0], ["met4", 424.580, 500.0], ["met4", 424.580, 600.0], ["met4", 424.580, 1100.0], ["met4", 483.460, 500.0], ["met4", 483.460, 600.0], ["met4", 483.460, 1100.0], ["met4", 542.340, 500.0], ["met4", 542.340, 600.0], ["met4", 542.340, 1100.0], ["met4", 601.220, 500.0], ["met4", 601.220, 600.0], ["met4", 601.220, 1100.0], ["met4", 660.100, 500.0], ["met4", 660.100, 600.0], ["met4", 660.100, 1100.0], ["met4", 718.980, 500.0], ["met4", 718.980, 600.0], ["met4", 718.980, 1100.0], ["met4", 777.860, 500.0], ["met4", 777.860, 600.0], ["met4", 777.860, 1100.0], ["met4", 836.740, 500.0], ["met4", 836.740, 600.0], ["met4", 836.740, 1100.0], ["met4", 895.620, 500.0], ["met4", 895.620, 600.0], ["met4", 895.620, 1100.0], ["met4", 954.500, 500.0], ["met4", 954.500, 600.0], ["met4", 954.500, 1100.0], ["met4", 1013.380, 500.0], ["met4", 1013.380, 600.0], ["met4", 1013.380, 1100.0], ["met4", 1072.260, 500.0], ["met4", 1072.260, 600.0], ["met4", 1072.260, 1100.0], ["met4", 1131.140, 500.0], ["met4", 1131.140, 600.0], ["met4", 1131.140, 1100.0], ["met4", 1190.020, 500.0], ["met4", 1190.020, 600.0], ["met4", 1190.020, 1100.0], ["met4", 1248.900, 500.0], ["met4", 1248.900, 600.0], ["met4", 1248.900, 1100.0], ["met4", 1307.780, 500.0], ["met4", 1307.780, 600.0], ["met4", 1307.780, 1100.0], ["met4", 1366.660, 500.0], ["met4", 1366.660, 600.0], ["met4", 1366.660, 1100.0], ["met4", 1413.580, 1200.0], ["met4", 1413.580, 1300.0], ["met4", 1413.580, 1400.0], ["met4", 1413.580, 1500.0], ["met4", 1425.540, 100.0], ["met4", 1425.540, 200.0], ["met4", 1425.540, 300.0], ["met4", 1425.540, 400.0], ["met4", 1425.540, 500.0], ["met4", 1425.540, 600.0], ["met4", 1425.540, 1100.0], ["met4", 1425.540, 1200.0], ["met4", 1425.540, 1300.0], ["met4", 1425.540, 1400.0], ["met4", 1425.540, 1500.0], ["met4", 1484.420, 500.0], ["met4", 1484.420, 600.0], ["met4", 1484.420, 1100.0], ["met4", 1543.300, 500.0], ["met4", 1543.300, 600.0], ["met4", 1543.300, 1100.0], ["met4", 1602.180, 500.0], ["met4", 1602.180, 600.0], ["met4", 1602.180, 1100.0], ["met4", 1661.060, 500.0], ["met4", 1661.060, 600.0], ["met4", 1661.060, 1100.0], ["met4", 1719.940, 500.0], ["met4", 1719.940, 600.0], ["met4", 1719.940, 1100.0], ["met4", 1778.820, 500.0], ["met4", 1778.820, 600.0], ["met4", 1778.820, 1100.0], ["met4", 1837.700, 500.0], ["met4", 1837.700, 600.0], ["met4", 1837.700, 1100.0], ["met4", 1896.580, 500.0], ["met4", 1896.580, 600.0], ["met4", 1896.580, 1100.0], ["met4", 1955.460, 500.0], ["met4", 1955.460, 600.0], ["met4", 1955.460, 1100.0], ["met4", 1955.460, 1200.0], ["met4", 1955.460, 1300.0], ["met4", 1955.460, 1400.0], ["met4", 1955.460, 1500.0], ["met4", 2014.340, 500.0], ["met4", 2014.340, 600.0], ["met4", 2014.340, 1100.0], ["met4", 2014.340, 1200.0], ["met4", 2014.340, 1300.0], ["met4", 2014.340, 1400.0], ["met4", 2014.340, 1500.0], ["met4", 2073.220, 500.0], ["met4", 2073.220, 600.0], ["met4", 2073.220, 1100.0], ["met4", 2073.220, 1200.0], ["met4", 2073.220, 1300.0], ["met4", 2073.220, 1400.0], ["met4", 2073.220, 1500.0], ["met4", 2132.100, 100.0], ["met4", 2132.100, 200.0], ["met4", 2132.100, 300.0], ["met4", 2132.100, 400.0], ["met4", 2132.100, 500.0], ["met4", 2132.100, 600.0], ["met4", 2132.100, 1100.0], ["met4", 2132.100, 1200.0], ["met4", 2132.100, 1300.0], ["met4", 2132.100, 1400.0], ["met4", 2132.100, 1500.0], ["met4", 2190.980, 100.0], ["met4", 2190.980, 200.0], ["met4", 2190.980, 300.0], ["met4", 2190.980, 400.0], ["met4", 2190.980, 500.0], ["met4", 2190.980, 600.0], ["met4", 2190.980, 700.0], ["met4", 2190.980, 800.0], ["met4", 2190.980, 900.0], ["met4", 2190.980, 1000.0], ["met4", 2190.980, 1100.0], ["met4", 2190.980, 1200.0], ["met4", 2190.980, 1300.0], ["met4", 2190.980, 1400.0], ["met4", 2190.980, 1500.0], ["met4", 2249.860, 100.0], ["met4", 2249.860, 200.0], ["met4", 2249.860, 300.0], ["met4", 2249.860, 400.0], ["met4", 2249.860, 500.0], ["met4", 2249.860, 600.0], ["met4", 2249.860, 700.0], ["met4", 2249.860, 800.0], ["met4", 2249.860, 900.0], ["met4", 2249.860, 1000.0], ["met4", 2249.860, 1100.0], ["met4", 2249.860, 1200.0], ["met4", 2249.860, 1300.0], ["met4", 2249.860, 1400.0], ["met4", 2249.860, 1500.0], ["met4", 2308.740, 100.0], ["met4", 2308.740, 200.0], ["met4", 2308.740, 300.0], ["met4", 2308.740, 400.0], ["met4", 2308.740, 500.0], ["met4", 2308.740, 600.0], ["met4", 2308.740, 700.0], ["met4", 2308.740, 800.0], ["met4", 2308.740, 900.0], ["met4", 2308.740, 1000.0], ["met4", 2308.740, 1100.0], ["met4", 2308.740, 1200.0], ["met4", 2308.740, 1300.0], ["met4", 2308.740, 1400.0], ["met4", 2308.740, 1500.0], ["met4", 2367.620, 100.0], ["met4", 2367.620, 200.0], ["met4", 2367.620, 300.0], ["met4", 2367.620, 400.0], ["met4", 2367.620, 500.0], ["met4", 2367.620, 600.0], ["met4", 2367.620, 700.0], ["met4", 2367.620, 800.0], ["met4", 2367.620, 900.0], ["met4", 2367.620, 1000.0], ["met4", 2367.620, 1100.0], ["met4", 2367.620, 1200.0], ["met4", 2367.620, 1300.0], ["met4", 2367.620, 1400.0], ["met4", 2367.620, 1500.0], ["met4", 2426.500, 100.0], ["met4", 2426.500, 200.0], ["met4", 2426.500, 300.0], ["met4", 2426.500, 400.0], ["met4", 2426.500, 500.0], ["met4", 2426.500, 600.0], ["met4", 2426.500, 700.0], ["met4", 2426.500, 800.0], ["met4", 2426.500, 900.0], ["met4", 2426.500, 1000.0], ["met4", 2426.500, 1100.0], ["met4", 2426.500, 1200.0], ["met4", 2426.500, 1300.0], ["met4", 2426.500, 1400.0], ["met4", 2426.500, 1500.0], ["met4", 2485.380, 100.0], ["met4", 2485.380, 200.0], ["met4", 2485.380, 300.0], ["met4", 2485.380, 400.0], ["met4", 2485.380, 500.0], ["met4", 2485.380, 600.0], ["met4", 2485.380, 700.0], ["met4", 2485.380, 800.0], ["met4", 2485.380, 900.0], ["met4", 2485.380, 1000.0], ["met4", 2485.380, 1100.0], ["met4", 2485.380, 1200.0], ["met4", 2485.380, 1300.0], ["met4", 2485.380, 1400.0], ["met4", 2485.380, 1500.0]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# REGISTERS THAT SYNTHESIS MERGES OR REMOVES
# These RTL bits have no register of their own in the netlist. Bits 13 to 19 of part_low_q copy the
# sign of 11f + 256, and bits 3 to 6 of step_q repeat bits 1 and 2 of the remainder step (0, 43 or
# 85), so they merge with the bits that they equal. Bit 0 of the coarse detector's sums of seven odd
# levels is always 1. part_low_q bits 0 to 4 add to zero bits of part_high_q (672f) and age_low_q bits
# 0 to 5 lie below the stale limit of 63, so no output reads them. Bit 5 of part_low_q and
# part_high_q, bit 7 of part_high_q[1] and bit 0 of the fine correlator's frequencies are recoded
# into other registers and were not traced bit by bit. The registers that these bits feed are
# compared on the random runs.
[[retimed]]
registers = ["u_coarse.sum_qi_q[0]", "u_coarse.sum_qq_q[0]", "u_fine.age_low_q[0]", "u_fine.age_low_q[1]", "u_fine.age_low_q[2]", "u_fine.age_low_q[3]", "u_fine.age_low_q[4]", "u_fine.age_low_q[5]", "u_fine.frequency_q[0]", "u_fine.part_frequency_q[0][0]", "u_fine.part_frequency_q[1][0]", "u_fine.part_high_q[0][5]", "u_fine.part_high_q[1][5]", "u_fine.part_high_q[1][7]", "u_fine.part_low_q[0][0]", "u_fine.part_low_q[0][1]", "u_fine.part_low_q[0][2]", "u_fine.part_low_q[0][3]", "u_fine.part_low_q[0][4]", "u_fine.part_low_q[0][5]", "u_fine.part_low_q[0][13]", "u_fine.part_low_q[0][14]", "u_fine.part_low_q[0][15]", "u_fine.part_low_q[0][16]", "u_fine.part_low_q[0][17]", "u_fine.part_low_q[0][18]", "u_fine.part_low_q[0][19]", "u_fine.part_low_q[1][0]", "u_fine.part_low_q[1][1]", "u_fine.part_low_q[1][2]", "u_fine.part_low_q[1][3]", "u_fine.part_low_q[1][4]", "u_fine.part_low_q[1][5]", "u_fine.part_low_q[1][13]", "u_fine.part_low_q[1][14]", "u_fine.part_low_q[1][15]", "u_fine.part_low_q[1][16]", "u_fine.part_low_q[1][17]", "u_fine.part_low_q[1][18]", "u_fine.part_low_q[1][19]", "u_fine.step_frequency_q[0][0]", "u_fine.step_frequency_q[1][0]", "u_fine.step_q[0][3]", "u_fine.step_q[0][4]", "u_fine.step_q[0][5]", "u_fine.step_q[0][6]", "u_fine.step_q[1][3]", "u_fine.step_q[1][4]", "u_fine.step_q[1][5]", "u_fine.step_q[1][6]", "u_fine.third_frequency_q[0][0]", "u_fine.third_frequency_q[1][0]"]
reason = "synthesis merges bits that equal another bit, ties a constant bit and removes bits that no output reads; the listed RTL bits have no netlist partner, so what they feed is compared by simulation"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# OTHER PORTS
# Clocks, resets, test pins and scan ports in both modes, and every port in shift mode,
# where the functional ports keep their func budgets and the scan ports take half a period.
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM PINS
[[timing.macro_pin]]
name = ["*/macro/addr0*", "*/macro/wmask0*", "*/macro/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no cell meets; they are held to the SDC's max transition of 1.0 ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode hands the raw resets to the flops, and the tester holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level"]
reason = "request level of the four-phase register handshake, into sync_2ff on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level"]
reason = "acknowledge level of the four-phase register handshake, into sync_2ff on clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_we", "u_bridge.req_address", "u_bridge.req_write_data"]
reason = "held by the bridge from the rise of req_level until the acknowledge returns; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "loaded with the rise of ack_level and held until the next request; the bridge loads cfg_rdata only after the synchronized acknowledge"
