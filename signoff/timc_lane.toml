include = "signoff/timc_lane.limits.toml"
design = "designs/timc_lane.json"

# The kit's extra DRC rules run on one thread and took 85 minutes on the routed lane, against
# a time-out of 90.
patience = 2

[files]
synth = "build/timc_lane/results/ihp-sg13g2/timc_lane/base/1_2_yosys.v"
odb = "build/timc_lane/results/ihp-sg13g2/timc_lane/eco3/6_final.odb"
gds = "build/timc_lane/results/ihp-sg13g2/timc_lane/eco3/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the lane is tested where it stands, so the bench also builds the top's profile table and the PHY
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/timc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/timc_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/timc_lane/capture.sdc"]

# The top feeds the lane only through its TopMetal2 straps, which cross the lane's TopMetal1
# supply pins every 40 um and join them there by vias. The feed points are those crossings, as
# they fall for the south lanes (u_lane0, whose power the bench measures, and u_lane3), and not
# the whole of each pin, which would leave out the drop along the straps. They are printed by
# flow/timc_lane/power_sources.tcl from the lane's database.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 61.50, 20.32],
  ["TopMetal1", 61.50, 60.32],
  ["TopMetal1", 61.50, 100.32],
  ["TopMetal1", 61.50, 140.32],
  ["TopMetal1", 61.50, 180.32],
  ["TopMetal1", 61.50, 220.32],
  ["TopMetal1", 61.50, 260.32],
  ["TopMetal1", 61.50, 300.32],
  ["TopMetal1", 61.50, 340.32],
  ["TopMetal1", 61.50, 380.32],
  ["TopMetal1", 61.50, 420.32],
  ["TopMetal1", 61.50, 460.32],
  ["TopMetal1", 61.50, 500.32],
  ["TopMetal1", 61.50, 540.32],
  ["TopMetal1", 61.50, 580.32],
  ["TopMetal1", 61.50, 620.32],
  ["TopMetal1", 137.10, 20.32],
  ["TopMetal1", 137.10, 60.32],
  ["TopMetal1", 137.10, 100.32],
  ["TopMetal1", 137.10, 140.32],
  ["TopMetal1", 137.10, 180.32],
  ["TopMetal1", 137.10, 220.32],
  ["TopMetal1", 137.10, 260.32],
  ["TopMetal1", 137.10, 300.32],
  ["TopMetal1", 137.10, 340.32],
  ["TopMetal1", 137.10, 380.32],
  ["TopMetal1", 137.10, 420.32],
  ["TopMetal1", 137.10, 460.32],
  ["TopMetal1", 137.10, 500.32],
  ["TopMetal1", 137.10, 540.32],
  ["TopMetal1", 137.10, 580.32],
  ["TopMetal1", 137.10, 620.32],
  ["TopMetal1", 212.70, 20.32],
  ["TopMetal1", 212.70, 60.32],
  ["TopMetal1", 212.70, 100.32],
  ["TopMetal1", 212.70, 140.32],
  ["TopMetal1", 212.70, 180.32],
  ["TopMetal1", 212.70, 220.32],
  ["TopMetal1", 212.70, 260.32],
  ["TopMetal1", 212.70, 300.32],
  ["TopMetal1", 212.70, 340.32],
  ["TopMetal1", 212.70, 380.32],
  ["TopMetal1", 212.70, 420.32],
  ["TopMetal1", 212.70, 460.32],
  ["TopMetal1", 212.70, 500.32],
  ["TopMetal1", 212.70, 540.32],
  ["TopMetal1", 212.70, 580.32],
  ["TopMetal1", 212.70, 620.32],
  ["TopMetal1", 288.30, 20.32],
  ["TopMetal1", 288.30, 60.32],
  ["TopMetal1", 288.30, 100.32],
  ["TopMetal1", 288.30, 140.32],
  ["TopMetal1", 288.30, 180.32],
  ["TopMetal1", 288.30, 220.32],
  ["TopMetal1", 288.30, 260.32],
  ["TopMetal1", 288.30, 300.32],
  ["TopMetal1", 288.30, 340.32],
  ["TopMetal1", 288.30, 380.32],
  ["TopMetal1", 288.30, 420.32],
  ["TopMetal1", 288.30, 460.32],
  ["TopMetal1", 288.30, 500.32],
  ["TopMetal1", 288.30, 540.32],
  ["TopMetal1", 288.30, 580.32],
  ["TopMetal1", 288.30, 620.32],
  ["TopMetal1", 363.90, 20.32],
  ["TopMetal1", 363.90, 60.32],
  ["TopMetal1", 363.90, 100.32],
  ["TopMetal1", 363.90, 140.32],
  ["TopMetal1", 363.90, 180.32],
  ["TopMetal1", 363.90, 220.32],
  ["TopMetal1", 363.90, 260.32],
  ["TopMetal1", 363.90, 300.32],
  ["TopMetal1", 363.90, 340.32],
  ["TopMetal1", 363.90, 380.32],
  ["TopMetal1", 363.90, 420.32],
  ["TopMetal1", 363.90, 460.32],
  ["TopMetal1", 363.90, 500.32],
  ["TopMetal1", 363.90, 540.32],
  ["TopMetal1", 363.90, 580.32],
  ["TopMetal1", 363.90, 620.32],
  ["TopMetal1", 439.50, 20.32],
  ["TopMetal1", 439.50, 60.32],
  ["TopMetal1", 439.50, 100.32],
  ["TopMetal1", 439.50, 140.32],
  ["TopMetal1", 439.50, 180.32],
  ["TopMetal1", 439.50, 220.32],
  ["TopMetal1", 439.50, 260.32],
  ["TopMetal1", 439.50, 300.32],
  ["TopMetal1", 439.50, 340.32],
  ["TopMetal1", 439.50, 380.32],
  ["TopMetal1", 439.50, 420.32],
  ["TopMetal1", 439.50, 460.32],
  ["TopMetal1", 439.50, 500.32],
  ["TopMetal1", 439.50, 540.32],
  ["TopMetal1", 439.50, 580.32],
  ["TopMetal1", 439.50, 620.32],
  ["TopMetal1", 515.10, 20.32],
  ["TopMetal1", 515.10, 60.32],
  ["TopMetal1", 515.10, 100.32],
  ["TopMetal1", 515.10, 140.32],
  ["TopMetal1", 515.10, 180.32],
  ["TopMetal1", 515.10, 220.32],
  ["TopMetal1", 515.10, 260.32],
  ["TopMetal1", 515.10, 300.32],
  ["TopMetal1", 515.10, 340.32],
  ["TopMetal1", 515.10, 380.32],
  ["TopMetal1", 515.10, 420.32],
  ["TopMetal1", 515.10, 460.32],
  ["TopMetal1", 515.10, 500.32],
  ["TopMetal1", 515.10, 540.32],
  ["TopMetal1", 515.10, 580.32],
  ["TopMetal1", 515.10, 620.32],
  ["TopMetal1", 590.70, 20.32],
  ["TopMetal1", 590.70, 60.32],
  ["TopMetal1", 590.70, 100.32],
  ["TopMetal1", 590.70, 140.32],
  ["TopMetal1", 590.70, 180.32],
  ["TopMetal1", 590.70, 220.32],
  ["TopMetal1", 590.70, 260.32],
  ["TopMetal1", 590.70, 300.32],
  ["TopMetal1", 590.70, 340.32],
  ["TopMetal1", 590.70, 380.32],
  ["TopMetal1", 590.70, 420.32],
  ["TopMetal1", 590.70, 460.32],
  ["TopMetal1", 590.70, 500.32],
  ["TopMetal1", 590.70, 540.32],
  ["TopMetal1", 590.70, 580.32],
  ["TopMetal1", 590.70, 620.32],
  ["TopMetal1", 666.30, 20.32],
  ["TopMetal1", 666.30, 60.32],
  ["TopMetal1", 666.30, 100.32],
  ["TopMetal1", 666.30, 140.32],
  ["TopMetal1", 666.30, 180.32],
  ["TopMetal1", 666.30, 220.32],
  ["TopMetal1", 666.30, 260.32],
  ["TopMetal1", 666.30, 300.32],
  ["TopMetal1", 666.30, 340.32],
  ["TopMetal1", 666.30, 380.32],
  ["TopMetal1", 666.30, 420.32],
  ["TopMetal1", 666.30, 460.32],
  ["TopMetal1", 666.30, 500.32],
  ["TopMetal1", 666.30, 540.32],
  ["TopMetal1", 666.30, 580.32],
  ["TopMetal1", 666.30, 620.32],
  ["TopMetal1", 741.90, 20.32],
  ["TopMetal1", 741.90, 60.32],
  ["TopMetal1", 741.90, 100.32],
  ["TopMetal1", 741.90, 140.32],
  ["TopMetal1", 741.90, 180.32],
  ["TopMetal1", 741.90, 220.32],
  ["TopMetal1", 741.90, 260.32],
  ["TopMetal1", 741.90, 300.32],
  ["TopMetal1", 741.90, 340.32],
  ["TopMetal1", 741.90, 380.32],
  ["TopMetal1", 741.90, 420.32],
  ["TopMetal1", 741.90, 460.32],
  ["TopMetal1", 741.90, 500.32],
  ["TopMetal1", 741.90, 540.32],
  ["TopMetal1", 741.90, 580.32],
  ["TopMetal1", 741.90, 620.32],
  ["TopMetal1", 817.50, 20.32],
  ["TopMetal1", 817.50, 60.32],
  ["TopMetal1", 817.50, 100.32],
  ["TopMetal1", 817.50, 140.32],
  ["TopMetal1", 817.50, 180.32],
  ["TopMetal1", 817.50, 220.32],
  ["TopMetal1", 817.50, 260.32],
  ["TopMetal1", 817.50, 300.32],
  ["TopMetal1", 817.50, 340.32],
  ["TopMetal1", 817.50, 380.32],
  ["TopMetal1", 817.50, 420.32],
  ["TopMetal1", 817.50, 460.32],
  ["TopMetal1", 817.50, 500.32],
  ["TopMetal1", 817.50, 540.32],
  ["TopMetal1", 817.50, 580.32],
  ["TopMetal1", 817.50, 620.32],
  ["TopMetal1", 893.10, 20.32],
  ["TopMetal1", 893.10, 60.32],
  ["TopMetal1", 893.10, 100.32],
  ["TopMetal1", 893.10, 140.32],
  ["TopMetal1", 893.10, 180.32],
  ["TopMetal1", 893.10, 220.32],
  ["TopMetal1", 893.10, 260.32],
  ["TopMetal1", 893.10, 300.32],
  ["TopMetal1", 893.10, 340.32],
  ["TopMetal1", 893.10, 380.32],
  ["TopMetal1", 893.10, 420.32],
  ["TopMetal1", 893.10, 460.32],
  ["TopMetal1", 893.10, 500.32],
  ["TopMetal1", 893.10, 540.32],
  ["TopMetal1", 893.10, 580.32],
  ["TopMetal1", 893.10, 620.32],
  ["TopMetal1", 968.70, 20.32],
  ["TopMetal1", 968.70, 60.32],
  ["TopMetal1", 968.70, 100.32],
  ["TopMetal1", 968.70, 140.32],
  ["TopMetal1", 968.70, 180.32],
  ["TopMetal1", 968.70, 220.32],
  ["TopMetal1", 968.70, 260.32],
  ["TopMetal1", 968.70, 300.32],
  ["TopMetal1", 968.70, 340.32],
  ["TopMetal1", 968.70, 380.32],
  ["TopMetal1", 968.70, 420.32],
  ["TopMetal1", 968.70, 460.32],
  ["TopMetal1", 968.70, 500.32],
  ["TopMetal1", 968.70, 540.32],
  ["TopMetal1", 968.70, 580.32],
  ["TopMetal1", 968.70, 620.32],
  ["TopMetal1", 1044.30, 20.32],
  ["TopMetal1", 1044.30, 60.32],
  ["TopMetal1", 1044.30, 100.32],
  ["TopMetal1", 1044.30, 140.32],
  ["TopMetal1", 1044.30, 180.32],
  ["TopMetal1", 1044.30, 220.32],
  ["TopMetal1", 1044.30, 260.32],
  ["TopMetal1", 1044.30, 300.32],
  ["TopMetal1", 1044.30, 340.32],
  ["TopMetal1", 1044.30, 380.32],
  ["TopMetal1", 1044.30, 420.32],
  ["TopMetal1", 1044.30, 460.32],
  ["TopMetal1", 1044.30, 500.32],
  ["TopMetal1", 1044.30, 540.32],
  ["TopMetal1", 1044.30, 580.32],
  ["TopMetal1", 1044.30, 620.32],
  ["TopMetal1", 1119.90, 20.32],
  ["TopMetal1", 1119.90, 60.32],
  ["TopMetal1", 1119.90, 100.32],
  ["TopMetal1", 1119.90, 140.32],
  ["TopMetal1", 1119.90, 180.32],
  ["TopMetal1", 1119.90, 220.32],
  ["TopMetal1", 1119.90, 260.32],
  ["TopMetal1", 1119.90, 300.32],
  ["TopMetal1", 1119.90, 340.32],
  ["TopMetal1", 1119.90, 380.32],
  ["TopMetal1", 1119.90, 420.32],
  ["TopMetal1", 1119.90, 460.32],
  ["TopMetal1", 1119.90, 500.32],
  ["TopMetal1", 1119.90, 540.32],
  ["TopMetal1", 1119.90, 580.32],
  ["TopMetal1", 1119.90, 620.32],
  ["TopMetal1", 1195.50, 20.32],
  ["TopMetal1", 1195.50, 60.32],
  ["TopMetal1", 1195.50, 100.32],
  ["TopMetal1", 1195.50, 140.32],
  ["TopMetal1", 1195.50, 180.32],
  ["TopMetal1", 1195.50, 220.32],
  ["TopMetal1", 1195.50, 260.32],
  ["TopMetal1", 1195.50, 300.32],
  ["TopMetal1", 1195.50, 340.32],
  ["TopMetal1", 1195.50, 380.32],
  ["TopMetal1", 1195.50, 420.32],
  ["TopMetal1", 1195.50, 460.32],
  ["TopMetal1", 1195.50, 500.32],
  ["TopMetal1", 1195.50, 540.32],
  ["TopMetal1", 1195.50, 580.32],
  ["TopMetal1", 1195.50, 620.32],
  ["TopMetal1", 1271.10, 20.32],
  ["TopMetal1", 1271.10, 60.32],
  ["TopMetal1", 1271.10, 100.32],
  ["TopMetal1", 1271.10, 140.32],
  ["TopMetal1", 1271.10, 180.32],
  ["TopMetal1", 1271.10, 220.32],
  ["TopMetal1", 1271.10, 260.32],
  ["TopMetal1", 1271.10, 300.32],
  ["TopMetal1", 1271.10, 340.32],
  ["TopMetal1", 1271.10, 380.32],
  ["TopMetal1", 1271.10, 420.32],
  ["TopMetal1", 1271.10, 460.32],
  ["TopMetal1", 1271.10, 500.32],
  ["TopMetal1", 1271.10, 540.32],
  ["TopMetal1", 1271.10, 580.32],
  ["TopMetal1", 1271.10, 620.32],
  ["TopMetal1", 1346.70, 20.32],
  ["TopMetal1", 1346.70, 60.32],
  ["TopMetal1", 1346.70, 100.32],
  ["TopMetal1", 1346.70, 140.32],
  ["TopMetal1", 1346.70, 180.32],
  ["TopMetal1", 1346.70, 220.32],
  ["TopMetal1", 1346.70, 260.32],
  ["TopMetal1", 1346.70, 300.32],
  ["TopMetal1", 1346.70, 340.32],
  ["TopMetal1", 1346.70, 380.32],
  ["TopMetal1", 1346.70, 420.32],
  ["TopMetal1", 1346.70, 460.32],
  ["TopMetal1", 1346.70, 500.32],
  ["TopMetal1", 1346.70, 540.32],
  ["TopMetal1", 1346.70, 580.32],
  ["TopMetal1", 1346.70, 620.32],
]
sources.VSS = [
  ["TopMetal1", 23.70, 33.65],
  ["TopMetal1", 23.70, 73.65],
  ["TopMetal1", 23.70, 113.65],
  ["TopMetal1", 23.70, 153.65],
  ["TopMetal1", 23.70, 193.65],
  ["TopMetal1", 23.70, 233.65],
  ["TopMetal1", 23.70, 273.65],
  ["TopMetal1", 23.70, 313.65],
  ["TopMetal1", 23.70, 353.65],
  ["TopMetal1", 23.70, 393.65],
  ["TopMetal1", 23.70, 433.65],
  ["TopMetal1", 23.70, 473.65],
  ["TopMetal1", 23.70, 513.65],
  ["TopMetal1", 23.70, 553.65],
  ["TopMetal1", 23.70, 593.65],
  ["TopMetal1", 99.30, 33.65],
  ["TopMetal1", 99.30, 73.65],
  ["TopMetal1", 99.30, 113.65],
  ["TopMetal1", 99.30, 153.65],
  ["TopMetal1", 99.30, 193.65],
  ["TopMetal1", 99.30, 233.65],
  ["TopMetal1", 99.30, 273.65],
  ["TopMetal1", 99.30, 313.65],
  ["TopMetal1", 99.30, 353.65],
  ["TopMetal1", 99.30, 393.65],
  ["TopMetal1", 99.30, 433.65],
  ["TopMetal1", 99.30, 473.65],
  ["TopMetal1", 99.30, 513.65],
  ["TopMetal1", 99.30, 553.65],
  ["TopMetal1", 99.30, 593.65],
  ["TopMetal1", 174.90, 33.65],
  ["TopMetal1", 174.90, 73.65],
  ["TopMetal1", 174.90, 113.65],
  ["TopMetal1", 174.90, 153.65],
  ["TopMetal1", 174.90, 193.65],
  ["TopMetal1", 174.90, 233.65],
  ["TopMetal1", 174.90, 273.65],
  ["TopMetal1", 174.90, 313.65],
  ["TopMetal1", 174.90, 353.65],
  ["TopMetal1", 174.90, 393.65],
  ["TopMetal1", 174.90, 433.65],
  ["TopMetal1", 174.90, 473.65],
  ["TopMetal1", 174.90, 513.65],
  ["TopMetal1", 174.90, 553.65],
  ["TopMetal1", 174.90, 593.65],
  ["TopMetal1", 250.50, 33.65],
  ["TopMetal1", 250.50, 73.65],
  ["TopMetal1", 250.50, 113.65],
  ["TopMetal1", 250.50, 153.65],
  ["TopMetal1", 250.50, 193.65],
  ["TopMetal1", 250.50, 233.65],
  ["TopMetal1", 250.50, 273.65],
  ["TopMetal1", 250.50, 313.65],
  ["TopMetal1", 250.50, 353.65],
  ["TopMetal1", 250.50, 393.65],
  ["TopMetal1", 250.50, 433.65],
  ["TopMetal1", 250.50, 473.65],
  ["TopMetal1", 250.50, 513.65],
  ["TopMetal1", 250.50, 553.65],
  ["TopMetal1", 250.50, 593.65],
  ["TopMetal1", 326.10, 33.65],
  ["TopMetal1", 326.10, 73.65],
  ["TopMetal1", 326.10, 113.65],
  ["TopMetal1", 326.10, 153.65],
  ["TopMetal1", 326.10, 193.65],
  ["TopMetal1", 326.10, 233.65],
  ["TopMetal1", 326.10, 273.65],
  ["TopMetal1", 326.10, 313.65],
  ["TopMetal1", 326.10, 353.65],
  ["TopMetal1", 326.10, 393.65],
  ["TopMetal1", 326.10, 433.65],
  ["TopMetal1", 326.10, 473.65],
  ["TopMetal1", 326.10, 513.65],
  ["TopMetal1", 326.10, 553.65],
  ["TopMetal1", 326.10, 593.65],
  ["TopMetal1", 401.70, 33.65],
  ["TopMetal1", 401.70, 73.65],
  ["TopMetal1", 401.70, 113.65],
  ["TopMetal1", 401.70, 153.65],
  ["TopMetal1", 401.70, 193.65],
  ["TopMetal1", 401.70, 233.65],
  ["TopMetal1", 401.70, 273.65],
  ["TopMetal1", 401.70, 313.65],
  ["TopMetal1", 401.70, 353.65],
  ["TopMetal1", 401.70, 393.65],
  ["TopMetal1", 401.70, 433.65],
  ["TopMetal1", 401.70, 473.65],
  ["TopMetal1", 401.70, 513.65],
  ["TopMetal1", 401.70, 553.65],
  ["TopMetal1", 401.70, 593.65],
  ["TopMetal1", 477.30, 33.65],
  ["TopMetal1", 477.30, 73.65],
  ["TopMetal1", 477.30, 113.65],
  ["TopMetal1", 477.30, 153.65],
  ["TopMetal1", 477.30, 193.65],
  ["TopMetal1", 477.30, 233.65],
  ["TopMetal1", 477.30, 273.65],
  ["TopMetal1", 477.30, 313.65],
  ["TopMetal1", 477.30, 353.65],
  ["TopMetal1", 477.30, 393.65],
  ["TopMetal1", 477.30, 433.65],
  ["TopMetal1", 477.30, 473.65],
  ["TopMetal1", 477.30, 513.65],
  ["TopMetal1", 477.30, 553.65],
  ["TopMetal1", 477.30, 593.65],
  ["TopMetal1", 552.90, 33.65],
  ["TopMetal1", 552.90, 73.65],
  ["TopMetal1", 552.90, 113.65],
  ["TopMetal1", 552.90, 153.65],
  ["TopMetal1", 552.90, 193.65],
  ["TopMetal1", 552.90, 233.65],
  ["TopMetal1", 552.90, 273.65],
  ["TopMetal1", 552.90, 313.65],
  ["TopMetal1", 552.90, 353.65],
  ["TopMetal1", 552.90, 393.65],
  ["TopMetal1", 552.90, 433.65],
  ["TopMetal1", 552.90, 473.65],
  ["TopMetal1", 552.90, 513.65],
  ["TopMetal1", 552.90, 553.65],
  ["TopMetal1", 552.90, 593.65],
  ["TopMetal1", 628.50, 33.65],
  ["TopMetal1", 628.50, 73.65],
  ["TopMetal1", 628.50, 113.65],
  ["TopMetal1", 628.50, 153.65],
  ["TopMetal1", 628.50, 193.65],
  ["TopMetal1", 628.50, 233.65],
  ["TopMetal1", 628.50, 273.65],
  ["TopMetal1", 628.50, 313.65],
  ["TopMetal1", 628.50, 353.65],
  ["TopMetal1", 628.50, 393.65],
  ["TopMetal1", 628.50, 433.65],
  ["TopMetal1", 628.50, 473.65],
  ["TopMetal1", 628.50, 513.65],
  ["TopMetal1", 628.50, 553.65],
  ["TopMetal1", 628.50, 593.65],
  ["TopMetal1", 704.10, 33.65],
  ["TopMetal1", 704.10, 73.65],
  ["TopMetal1", 704.10, 113.65],
  ["TopMetal1", 704.10, 153.65],
  ["TopMetal1", 704.10, 193.65],
  ["TopMetal1", 704.10, 233.65],
  ["TopMetal1", 704.10, 273.65],
  ["TopMetal1", 704.10, 313.65],
  ["TopMetal1", 704.10, 353.65],
  ["TopMetal1", 704.10, 393.65],
  ["TopMetal1", 704.10, 433.65],
  ["TopMetal1", 704.10, 473.65],
  ["TopMetal1", 704.10, 513.65],
  ["TopMetal1", 704.10, 553.65],
  ["TopMetal1", 704.10, 593.65],
  ["TopMetal1", 779.70, 33.65],
  ["TopMetal1", 779.70, 73.65],
  ["TopMetal1", 779.70, 113.65],
  ["TopMetal1", 779.70, 153.65],
  ["TopMetal1", 779.70, 193.65],
  ["TopMetal1", 779.70, 233.65],
  ["TopMetal1", 779.70, 273.65],
  ["TopMetal1", 779.70, 313.65],
  ["TopMetal1", 779.70, 353.65],
  ["TopMetal1", 779.70, 393.65],
  ["TopMetal1", 779.70, 433.65],
  ["TopMetal1", 779.70, 473.65],
  ["TopMetal1", 779.70, 513.65],
  ["TopMetal1", 779.70, 553.65],
  ["TopMetal1", 779.70, 593.65],
  ["TopMetal1", 855.30, 33.65],
  ["TopMetal1", 855.30, 73.65],
  ["TopMetal1", 855.30, 113.65],
  ["TopMetal1", 855.30, 153.65],
  ["TopMetal1", 855.30, 193.65],
  ["TopMetal1", 855.30, 233.65],
  ["TopMetal1", 855.30, 273.65],
  ["TopMetal1", 855.30, 313.65],
  ["TopMetal1", 855.30, 353.65],
  ["TopMetal1", 855.30, 393.65],
  ["TopMetal1", 855.30, 433.65],
  ["TopMetal1", 855.30, 473.65],
  ["TopMetal1", 855.30, 513.65],
  ["TopMetal1", 855.30, 553.65],
  ["TopMetal1", 855.30, 593.65],
  ["TopMetal1", 930.90, 33.65],
  ["TopMetal1", 930.90, 73.65],
  ["TopMetal1", 930.90, 113.65],
  ["TopMetal1", 930.90, 153.65],
  ["TopMetal1", 930.90, 193.65],
  ["TopMetal1", 930.90, 233.65],
  ["TopMetal1", 930.90, 273.65],
  ["TopMetal1", 930.90, 313.65],
  ["TopMetal1", 930.90, 353.65],
  ["TopMetal1", 930.90, 393.65],
  ["TopMetal1", 930.90, 433.65],
  ["TopMetal1", 930.90, 473.65],
  ["TopMetal1", 930.90, 513.65],
  ["TopMetal1", 930.90, 553.65],
  ["TopMetal1", 930.90, 593.65],
  ["TopMetal1", 1006.50, 33.65],
  ["TopMetal1", 1006.50, 73.65],
  ["TopMetal1", 1006.50, 113.65],
  ["TopMetal1", 1006.50, 153.65],
  ["TopMetal1", 1006.50, 193.65],
  ["TopMetal1", 1006.50, 233.65],
  ["TopMetal1", 1006.50, 273.65],
  ["TopMetal1", 1006.50, 313.65],
  ["TopMetal1", 1006.50, 353.65],
  ["TopMetal1", 1006.50, 393.65],
  ["TopMetal1", 1006.50, 433.65],
  ["TopMetal1", 1006.50, 473.65],
  ["TopMetal1", 1006.50, 513.65],
  ["TopMetal1", 1006.50, 553.65],
  ["TopMetal1", 1006.50, 593.65],
  ["TopMetal1", 1082.10, 33.65],
  ["TopMetal1", 1082.10, 73.65],
  ["TopMetal1", 1082.10, 113.65],
  ["TopMetal1", 1082.10, 153.65],
  ["TopMetal1", 1082.10, 193.65],
  ["TopMetal1", 1082.10, 233.65],
  ["TopMetal1", 1082.10, 273.65],
  ["TopMetal1", 1082.10, 313.65],
  ["TopMetal1", 1082.10, 353.65],
  ["TopMetal1", 1082.10, 393.65],
  ["TopMetal1", 1082.10, 433.65],
  ["TopMetal1", 1082.10, 473.65],
  ["TopMetal1", 1082.10, 513.65],
  ["TopMetal1", 1082.10, 553.65],
  ["TopMetal1", 1082.10, 593.65],
  ["TopMetal1", 1157.70, 33.65],
  ["TopMetal1", 1157.70, 73.65],
  ["TopMetal1", 1157.70, 113.65],
  ["TopMetal1", 1157.70, 153.65],
  ["TopMetal1", 1157.70, 193.65],
  ["TopMetal1", 1157.70, 233.65],
  ["TopMetal1", 1157.70, 273.65],
  ["TopMetal1", 1157.70, 313.65],
  ["TopMetal1", 1157.70, 353.65],
  ["TopMetal1", 1157.70, 393.65],
  ["TopMetal1", 1157.70, 433.65],
  ["TopMetal1", 1157.70, 473.65],
  ["TopMetal1", 1157.70, 513.65],
  ["TopMetal1", 1157.70, 553.65],
  ["TopMetal1", 1157.70, 593.65],
  ["TopMetal1", 1233.30, 33.65],
  ["TopMetal1", 1233.30, 73.65],
  ["TopMetal1", 1233.30, 113.65],
  ["TopMetal1", 1233.30, 153.65],
  ["TopMetal1", 1233.30, 193.65],
  ["TopMetal1", 1233.30, 233.65],
  ["TopMetal1", 1233.30, 273.65],
  ["TopMetal1", 1233.30, 313.65],
  ["TopMetal1", 1233.30, 353.65],
  ["TopMetal1", 1233.30, 393.65],
  ["TopMetal1", 1233.30, 433.65],
  ["TopMetal1", 1233.30, 473.65],
  ["TopMetal1", 1233.30, 513.65],
  ["TopMetal1", 1233.30, 553.65],
  ["TopMetal1", 1233.30, 593.65],
  ["TopMetal1", 1308.90, 33.65],
  ["TopMetal1", 1308.90, 73.65],
  ["TopMetal1", 1308.90, 113.65],
  ["TopMetal1", 1308.90, 153.65],
  ["TopMetal1", 1308.90, 193.65],
  ["TopMetal1", 1308.90, 233.65],
  ["TopMetal1", 1308.90, 273.65],
  ["TopMetal1", 1308.90, 313.65],
  ["TopMetal1", 1308.90, 353.65],
  ["TopMetal1", 1308.90, 393.65],
  ["TopMetal1", 1308.90, 433.65],
  ["TopMetal1", 1308.90, 473.65],
  ["TopMetal1", 1308.90, 513.65],
  ["TopMetal1", 1308.90, 553.65],
  ["TopMetal1", 1308.90, 593.65],
]

# Port budgets, one set for all four placements: a crossing between the levels takes one
# cycle from a top register to a lane register or back, of which the lane keeps about 2 ns.

# samples, their quadrature and slope estimates, switch and error bits from the top's registers
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "qdr_*"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "prf_apply"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

# the lane's number, tied off at the top
[[timing.port]]
name = "lane_index"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

# corrected sample to the top's receive register
[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 20

# control request in, answer out
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the reset reaches every flop, so the lane keeps 3.5 ns of the cycle for its tree
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"

# scan in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

# every port at the tester in the scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
optional = true

# clock driver of the top's tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# drivers and loads of every other port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# scan flops and chains are added after synthesis; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
