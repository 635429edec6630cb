# written by flow/power_sources.py from build/flow/final/baobab_rake.def; do not edit
[power]
sources.VDD = [["TopMetal1", 19.880, 25.000], ["TopMetal1", 66.780, 25.000], ["TopMetal1", 142.380, 25.000], ["TopMetal1", 217.980, 25.000], ["TopMetal1", 293.580, 25.000], ["TopMetal1", 369.180, 25.000], ["TopMetal1", 444.780, 25.000], ["TopMetal1", 520.380, 25.000], ["TopMetal1", 595.980, 25.000], ["TopMetal1", 671.580, 25.000], ["TopMetal1", 747.180, 25.000], ["TopMetal1", 822.780, 25.000], ["TopMetal1", 898.380, 25.000], ["TopMetal1", 973.980, 25.000], ["TopMetal1", 1049.580, 25.000], ["TopMetal1", 1125.180, 25.000], ["TopMetal1", 1200.780, 25.000], ["TopMetal1", 1276.380, 25.000], ["TopMetal1", 1351.980, 25.000], ["TopMetal1", 1427.580, 25.000], ["TopMetal1", 1503.180, 25.000], ["TopMetal1", 1578.780, 25.000], ["TopMetal1", 1654.380, 25.000], ["TopMetal1", 1729.980, 25.000], ["TopMetal1", 1805.580, 25.000], ["TopMetal1", 1881.180, 25.000], ["TopMetal1", 1956.780, 25.000], ["TopMetal1", 2032.380, 25.000], ["TopMetal1", 2107.980, 25.000], ["TopMetal1", 2183.580, 25.000], ["TopMetal1", 2259.180, 25.000], ["TopMetal1", 2334.780, 25.000], ["TopMetal1", 2410.380, 25.000], ["TopMetal1", 2485.980, 25.000], ["TopMetal1", 2561.580, 25.000], ["TopMetal1", 2637.180, 25.000], ["TopMetal1", 2712.780, 25.000], ["TopMetal1", 19.880, 125.000], ["TopMetal1", 66.780, 125.000], ["TopMetal1", 142.380, 125.000], ["TopMetal1", 217.980, 125.000], ["TopMetal1", 293.580, 125.000], ["TopMetal1", 369.180, 125.000], ["TopMetal1", 444.780, 125.000], ["TopMetal1", 520.380, 125.000], ["TopMetal1", 595.980, 125.000], ["TopMetal1", 671.580, 125.000], ["TopMetal1", 747.180, 125.000], ["TopMetal1", 822.780, 125.000], ["TopMetal1", 898.380, 125.000], ["TopMetal1", 973.980, 125.000], ["TopMetal1", 1049.580, 125.000], ["TopMetal1", 1125.180, 125.000], ["TopMetal1", 1200.780, 125.000], ["TopMetal1", 1276.380, 125.000], ["TopMetal1", 1351.980, 125.000], ["TopMetal1", 1427.580, 125.000], ["TopMetal1", 1503.180, 125.000], ["TopMetal1", 1578.780, 125.000], ["TopMetal1", 1654.380, 125.000], ["TopMetal1", 1729.980, 125.000], ["TopMetal1", 1805.580, 125.000], ["TopMetal1", 1881.180, 125.000], ["TopMetal1", 1956.780, 125.000], ["TopMetal1", 2032.380, 125.000], ["TopMetal1", 2107.980, 125.000], ["TopMetal1", 2183.580, 125.000], ["TopMetal1", 2259.180, 125.000], ["TopMetal1", 2334.780, 125.000], ["TopMetal1", 2410.380, 125.000], ["TopMetal1", 2485.980, 125.000], ["TopMetal1", 2561.580, 125.000], ["TopMetal1", 2637.180, 125.000], ["TopMetal1", 2712.780, 125.000], ["TopMetal1", 66.780, 225.000], ["TopMetal1", 142.380, 225.000], ["TopMetal1", 217.980, 225.000], ["TopMetal1", 293.580, 225.000], ["TopMetal1", 369.180, 225.000], ["TopMetal1", 444.780, 225.000], ["TopMetal1", 520.380, 225.000], ["TopMetal1", 595.980, 225.000], ["TopMetal1", 671.580, 225.000], ["TopMetal1", 747.180, 225.000], ["TopMetal1", 822.780, 225.000], ["TopMetal1", 898.380, 225.000], ["TopMetal1", 973.980, 225.000], ["TopMetal1", 1049.580, 225.000], ["TopMetal1", 1125.180, 225.000], ["TopMetal1", 1200.780, 225.000], ["TopMetal1", 1276.380, 225.000], ["TopMetal1", 1351.980, 225.000], ["TopMetal1", 1427.580, 225.000], ["TopMetal1", 1503.180, 225.000], ["TopMetal1", 1578.780, 225.000], ["TopMetal1", 1654.380, 225.000], ["TopMetal1", 1729.980, 225.000], ["TopMetal1", 1805.580, 225.000], ["TopMetal1", 1881.180, 225.000], ["TopMetal1", 1956.780, 225.000], ["TopMetal1", 2032.380, 225.000], ["TopMetal1", 2107.980, 225.000], ["TopMetal1", 2183.580, 225.000], ["TopMetal1", 2259.180, 225.000], ["TopMetal1", 2334.780, 225.000], ["TopMetal1", 2410.380, 225.000], ["TopMetal1", 2485.980, 225.000], ["TopMetal1", 2561.580, 225.000], ["TopMetal1", 2637.180, 225.000], ["TopMetal1", 2712.780, 225.000], ["TopMetal1", 66.780, 325.000], ["TopMetal1", 142.380, 325.000], ["TopMetal1", 217.980, 325.000], ["TopMetal1", 293.580, 325.000], ["TopMetal1", 369.180, 325.000], ["TopMetal1", 444.780, 325.000], ["TopMetal1", 520.380, 325.000], ["TopMetal1", 595.980, 325.000], ["TopMetal1", 671.580, 325.000], ["TopMetal1", 747.180, 325.000], ["TopMetal1", 822.780, 325.000], ["TopMetal1", 898.380, 325.000], ["TopMetal1", 973.980, 325.000], ["TopMetal1", 1049.580, 325.000], ["TopMetal1", 1125.180, 325.000], ["TopMetal1", 1200.780, 325.000], ["TopMetal1", 1276.380, 325.000], ["TopMetal1", 1351.980, 325.000], ["TopMetal1", 1427.580, 325.000], ["TopMetal1", 1503.180, 325.000], ["TopMetal1", 1578.780, 325.000], ["TopMetal1", 1654.380, 325.000], ["TopMetal1", 1729.980, 325.000], ["TopMetal1", 1805.580, 325.000], ["TopMetal1", 1881.180, 325.000], ["TopMetal1", 1956.780, 325.000], ["TopMetal1", 2032.380, 325.000], ["TopMetal1", 2107.980, 325.000], ["TopMetal1", 2183.580, 325.000], ["TopMetal1", 2259.180, 325.000], ["TopMetal1", 2334.780, 325.000], ["TopMetal1", 2410.380, 325.000], ["TopMetal1", 2485.980, 325.000], ["TopMetal1", 2561.580, 325.000], ["TopMetal1", 2637.180, 325.000], ["TopMetal1", 2712.780, 325.000], ["TopMetal1", 66.780, 425.000], ["TopMetal1", 142.380, 425.000], ["TopMetal1", 217.980, 425.000], ["TopMetal1", 293.580, 425.000], ["TopMetal1", 369.180, 425.000], ["TopMetal1", 444.780, 425.000], ["TopMetal1", 520.380, 425.000], ["TopMetal1", 595.980, 425.000], ["TopMetal1", 671.580, 425.000], ["TopMetal1", 747.180, 425.000], ["TopMetal1", 822.780, 425.000], ["TopMetal1", 898.380, 425.000], ["TopMetal1", 973.980, 425.000], ["TopMetal1", 1049.580, 425.000], ["TopMetal1", 1125.180, 425.000], ["TopMetal1", 1200.780, 425.000], ["TopMetal1", 1276.380, 425.000], ["TopMetal1", 1351.980, 425.000], ["TopMetal1", 1427.580, 425.000], ["TopMetal1", 1503.180, 425.000], ["TopMetal1", 1578.780, 425.000], ["TopMetal1", 1654.380, 425.000], ["TopMetal1", 1729.980, 425.000], ["TopMetal1", 1805.580, 425.000], ["TopMetal1", 1881.180, 425.000], ["TopMetal1", 1956.780, 425.000], ["TopMetal1", 2032.380, 425.000], ["TopMetal1", 2107.980, 425.000], ["TopMetal1", 2183.580, 425.000], ["TopMetal1", 2259.180, 425.000], ["TopMetal1", 2334.780, 425.000], ["TopMetal1", 2410.380, 425.000], ["TopMetal1", 2485.980, 425.000], ["TopMetal1", 2561.580, 425.000], ["TopMetal1", 2637.180, 425.000], ["TopMetal1", 2712.780, 425.000], ["TopMetal1", 66.780, 525.000], ["TopMetal1", 142.380, 525.000], ["TopMetal1", 217.980, 525.000], ["TopMetal1", 293.580, 525.000], ["TopMetal1", 369.180, 525.000], ["TopMetal1", 444.780, 525.000], ["TopMetal1", 520.380, 525.000], ["TopMetal1", 595.980, 525.000], ["TopMetal1", 671.580, 525.000], ["TopMetal1", 747.180, 525.000], ["TopMetal1", 822.780, 525.000], ["TopMetal1", 898.380, 525.000], ["TopMetal1", 973.980, 525.000], ["TopMetal1", 1049.580, 525.000], ["TopMetal1", 1125.180, 525.000], ["TopMetal1", 1200.780, 525.000], ["TopMetal1", 1276.380, 525.000], ["TopMetal1", 1351.980, 525.000], ["TopMetal1", 1427.580, 525.000], ["TopMetal1", 1503.180, 525.000], ["TopMetal1", 1578.780, 525.000], ["TopMetal1", 1654.380, 525.000], ["TopMetal1", 1729.980, 525.000], ["TopMetal1", 1805.580, 525.000], ["TopMetal1", 1881.180, 525.000], ["TopMetal1", 1956.780, 525.000], ["TopMetal1", 2032.380, 525.000], ["TopMetal1", 2107.980, 525.000], ["TopMetal1", 2183.580, 525.000], ["TopMetal1", 2259.180, 525.000], ["TopMetal1", 2334.780, 525.000], ["TopMetal1", 2410.380, 525.000], ["TopMetal1", 2485.980, 525.000], ["TopMetal1", 2561.580, 525.000], ["TopMetal1", 2637.180, 525.000], ["TopMetal1", 2712.780, 525.000], ["TopMetal1", 66.780, 625.000], ["TopMetal1", 142.380, 625.000], ["TopMetal1", 217.980, 625.000], ["TopMetal1", 293.580, 625.000], ["TopMetal1", 369.180, 625.000], ["TopMetal1", 444.780, 625.000], ["TopMetal1", 520.380, 625.000], ["TopMetal1", 595.980, 625.000], ["TopMetal1", 671.580, 625.000], ["TopMetal1", 747.180, 625.000], ["TopMetal1", 822.780, 625.000], ["TopMetal1", 898.380, 625.000], ["TopMetal1", 973.980, 625.000], ["TopMetal1", 1049.580, 625.000], ["TopMetal1", 1125.180, 625.000], ["TopMetal1", 1200.780, 625.000], ["TopMetal1", 1276.380, 625.000], ["TopMetal1", 1351.980, 625.000], ["TopMetal1", 1427.580, 625.000], ["TopMetal1", 1503.180, 625.000], ["TopMetal1", 1578.780, 625.000], ["TopMetal1", 1654.380, 625.000], ["TopMetal1", 1729.980, 625.000], ["TopMetal1", 1805.580, 625.000], ["TopMetal1", 1881.180, 625.000], ["TopMetal1", 1956.780, 625.000], ["TopMetal1", 2032.380, 625.000], ["TopMetal1", 2107.980, 625.000], ["TopMetal1", 2183.580, 625.000], ["TopMetal1", 2259.180, 625.000], ["TopMetal1", 2334.780, 625.000], ["TopMetal1", 2410.380, 625.000], ["TopMetal1", 2485.980, 625.000], ["TopMetal1", 2561.580, 625.000], ["TopMetal1", 2637.180, 625.000], ["TopMetal1", 2712.780, 625.000], ["TopMetal1", 19.880, 725.000], ["TopMetal1", 66.780, 725.000], ["TopMetal1", 142.380, 725.000], ["TopMetal1", 217.980, 725.000], ["TopMetal1", 293.580, 725.000], ["TopMetal1", 369.180, 725.000], ["TopMetal1", 444.780, 725.000], ["TopMetal1", 520.380, 725.000], ["TopMetal1", 595.980, 725.000], ["TopMetal1", 671.580, 725.000], ["TopMetal1", 747.180, 725.000], ["TopMetal1", 822.780, 725.000], ["TopMetal1", 898.380, 725.000], ["TopMetal1", 973.980, 725.000], ["TopMetal1", 1049.580, 725.000], ["TopMetal1", 1125.180, 725.000], ["TopMetal1", 1200.780, 725.000], ["TopMetal1", 1276.380, 725.000], ["TopMetal1", 1351.980, 725.000], ["TopMetal1", 1427.580, 725.000], ["TopMetal1", 1503.180, 725.000], ["TopMetal1", 1578.780, 725.000], ["TopMetal1", 1654.380, 725.000], ["TopMetal1", 1729.980, 725.000], ["TopMetal1", 1805.580, 725.000], ["TopMetal1", 1881.180, 725.000], ["TopMetal1", 1956.780, 725.000], ["TopMetal1", 2032.380, 725.000], ["TopMetal1", 2107.980, 725.000], ["TopMetal1", 2183.580, 725.000], ["TopMetal1", 2259.180, 725.000], ["TopMetal1", 2334.780, 725.000], ["TopMetal1", 2410.380, 725.000], ["TopMetal1", 2485.980, 725.000], ["TopMetal1", 2561.580, 725.000], ["TopMetal1", 2637.180, 725.000], ["TopMetal1", 2712.780, 725.000], ["TopMetal1", 19.880, 825.000], ["TopMetal1", 66.780, 825.000], ["TopMetal1", 142.380, 825.000], ["TopMetal1", 217.980, 825.000], ["TopMetal1", 293.580, 825.000], ["TopMetal1", 369.180, 825.000], ["TopMetal1", 444.780, 825.000], ["TopMetal1", 520.380, 825.000], ["TopMetal1", 595.980, 825.000], ["TopMetal1", 671.580, 825.000], ["TopMetal1", 747.180, 825.000], ["TopMetal1", 822.780, 825.000], ["TopMetal1", 898.380, 825.000], ["TopMetal1", 973.980, 825.000], ["TopMetal1", 1049.580, 825.000], ["TopMetal1", 1125.180, 825.000], ["TopMetal1", 1200.780, 825.000], ["TopMetal1", 1276.380, 825.000], ["TopMetal1", 1351.980, 825.000], ["TopMetal1", 1427.580, 825.000], ["TopMetal1", 1503.180, 825.000], ["TopMetal1", 1578.780, 825.000], ["TopMetal1", 1654.380, 825.000], ["TopMetal1", 1729.980, 825.000], ["TopMetal1", 1805.580, 825.000], ["TopMetal1", 1881.180, 825.000], ["TopMetal1", 1956.780, 825.000], ["TopMetal1", 2032.380, 825.000], ["TopMetal1", 2107.980, 825.000], ["TopMetal1", 2183.580, 825.000], ["TopMetal1", 2259.180, 825.000], ["TopMetal1", 2334.780, 825.000], ["TopMetal1", 2410.380, 825.000], ["TopMetal1", 2485.980, 825.000], ["TopMetal1", 2561.580, 825.000], ["TopMetal1", 2637.180, 825.000], ["TopMetal1", 2712.780, 825.000], ["TopMetal1", 66.780, 925.000], ["TopMetal1", 142.380, 925.000], ["TopMetal1", 217.980, 925.000], ["TopMetal1", 293.580, 925.000], ["TopMetal1", 369.180, 925.000], ["TopMetal1", 444.780, 925.000], ["TopMetal1", 520.380, 925.000], ["TopMetal1", 595.980, 925.000], ["TopMetal1", 671.580, 925.000], ["TopMetal1", 747.180, 925.000], ["TopMetal1", 822.780, 925.000], ["TopMetal1", 898.380, 925.000], ["TopMetal1", 973.980, 925.000], ["TopMetal1", 1049.580, 925.000], ["TopMetal1", 1125.180, 925.000], ["TopMetal1", 1200.780, 925.000], ["TopMetal1", 1276.380, 925.000], ["TopMetal1", 1351.980, 925.000], ["TopMetal1", 1427.580, 925.000], ["TopMetal1", 1503.180, 925.000], ["TopMetal1", 1578.780, 925.000], ["TopMetal1", 1654.380, 925.000], ["TopMetal1", 1729.980, 925.000], ["TopMetal1", 1805.580, 925.000], ["TopMetal1", 1881.180, 925.000], ["TopMetal1", 1956.780, 925.000], ["TopMetal1", 2032.380, 925.000], ["TopMetal1", 2107.980, 925.000], ["TopMetal1", 2183.580, 925.000], ["TopMetal1", 2259.180, 925.000], ["TopMetal1", 2334.780, 925.000], ["TopMetal1", 2410.380, 925.000], ["TopMetal1", 2485.980, 925.000], ["TopMetal1", 2561.580, 925.000], ["TopMetal1", 2637.180, 925.000], ["TopMetal1", 2712.780, 925.000], ["TopMetal1", 19.880, 1025.000], ["TopMetal1", 66.780, 1025.000], ["TopMetal1", 142.380, 1025.000], ["TopMetal1", 217.980, 1025.000], ["TopMetal1", 293.580, 1025.000], ["TopMetal1", 369.180, 1025.000], ["TopMetal1", 444.780, 1025.000], ["TopMetal1", 520.380, 1025.000], ["TopMetal1", 595.980, 1025.000], ["TopMetal1", 671.580, 1025.000], ["TopMetal1", 747.180, 1025.000], ["TopMetal1", 822.780, 1025.000], ["TopMetal1", 898.380, 1025.000], ["TopMetal1", 973.980, 1025.000], ["TopMetal1", 1049.580, 1025.000], ["TopMetal1", 1125.180, 1025.000], ["TopMetal1", 1200.780, 1025.000], ["TopMetal1", 1276.380, 1025.000], ["TopMetal1", 1351.980, 1025.000], ["TopMetal1", 1427.580, 1025.000], ["TopMetal1", 1503.180, 1025.000], ["TopMetal1", 1578.780, 1025.000], ["TopMetal1", 1654.380, 1025.000], ["TopMetal1", 1729.980, 1025.000], ["TopMetal1", 1805.580, 1025.000], ["TopMetal1", 1881.180, 1025.000], ["TopMetal1", 1956.780, 1025.000], ["TopMetal1", 2032.380, 1025.000], ["TopMetal1", 2107.980, 1025.000], ["TopMetal1", 2183.580, 1025.000], ["TopMetal1", 2259.180, 1025.000], ["TopMetal1", 2334.780, 1025.000], ["TopMetal1", 2410.380, 1025.000], ["TopMetal1", 2485.980, 1025.000], ["TopMetal1", 2561.580, 1025.000], ["TopMetal1", 2637.180, 1025.000], ["TopMetal1", 2712.780, 1025.000], ["TopMetal1", 19.880, 1125.000], ["TopMetal1", 66.780, 1125.000], ["TopMetal1", 142.380, 1125.000], ["TopMetal1", 217.980, 1125.000], ["TopMetal1", 293.580, 1125.000], ["TopMetal1", 369.180, 1125.000], ["TopMetal1", 444.780, 1125.000], ["TopMetal1", 520.380, 1125.000], ["TopMetal1", 595.980, 1125.000], ["TopMetal1", 671.580, 1125.000], ["TopMetal1", 747.180, 1125.000], ["TopMetal1", 822.780, 1125.000], ["TopMetal1", 898.380, 1125.000], ["TopMetal1", 973.980, 1125.000], ["TopMetal1", 1049.580, 1125.000], ["TopMetal1", 1125.180, 1125.000], ["TopMetal1", 1200.780, 1125.000], ["TopMetal1", 1276.380, 1125.000], ["TopMetal1", 1351.980, 1125.000], ["TopMetal1", 1427.580, 1125.000], ["TopMetal1", 1503.180, 1125.000], ["TopMetal1", 1578.780, 1125.000], ["TopMetal1", 1654.380, 1125.000], ["TopMetal1", 1729.980, 1125.000], ["TopMetal1", 1805.580, 1125.000], ["TopMetal1", 1881.180, 1125.000], ["TopMetal1", 1956.780, 1125.000], ["TopMetal1", 2032.380, 1125.000], ["TopMetal1", 2107.980, 1125.000], ["TopMetal1", 2183.580, 1125.000], ["TopMetal1", 2259.180, 1125.000], ["TopMetal1", 2334.780, 1125.000], ["TopMetal1", 2410.380, 1125.000], ["TopMetal1", 2485.980, 1125.000], ["TopMetal1", 2561.580, 1125.000], ["TopMetal1", 2637.180, 1125.000], ["TopMetal1", 2712.780, 1125.000], ["TopMetal1", 66.780, 1225.000], ["TopMetal1", 142.380, 1225.000], ["TopMetal1", 217.980, 1225.000], ["TopMetal1", 293.580, 1225.000], ["TopMetal1", 369.180, 1225.000], ["TopMetal1", 444.780, 1225.000], ["TopMetal1", 520.380, 1225.000], ["TopMetal1", 595.980, 1225.000], ["TopMetal1", 671.580, 1225.000], ["TopMetal1", 747.180, 1225.000], ["TopMetal1", 822.780, 1225.000], ["TopMetal1", 898.380, 1225.000], ["TopMetal1", 973.980, 1225.000], ["TopMetal1", 1049.580, 1225.000], ["TopMetal1", 1125.180, 1225.000], ["TopMetal1", 1200.780, 1225.000], ["TopMetal1", 1276.380, 1225.000], ["TopMetal1", 1351.980, 1225.000], ["TopMetal1", 1427.580, 1225.000], ["TopMetal1", 1503.180, 1225.000], ["TopMetal1", 1578.780, 1225.000], ["TopMetal1", 1654.380, 1225.000], ["TopMetal1", 1729.980, 1225.000], ["TopMetal1", 1805.580, 1225.000], ["TopMetal1", 1881.180, 1225.000], ["TopMetal1", 1956.780, 1225.000], ["TopMetal1", 2032.380, 1225.000], ["TopMetal1", 2107.980, 1225.000], ["TopMetal1", 2183.580, 1225.000], ["TopMetal1", 2259.180, 1225.000], ["TopMetal1", 2334.780, 1225.000], ["TopMetal1", 2410.380, 1225.000], ["TopMetal1", 2485.980, 1225.000], ["TopMetal1", 2561.580, 1225.000], ["TopMetal1", 2637.180, 1225.000], ["TopMetal1", 2712.780, 1225.000], ["TopMetal1", 66.780, 1325.000], ["TopMetal1", 142.380, 1325.000], ["TopMetal1", 217.980, 1325.000], ["TopMetal1", 293.580, 1325.000], ["TopMetal1", 369.180, 1325.000], ["TopMetal1", 444.780, 1325.000], ["TopMetal1", 520.380, 1325.000], ["TopMetal1", 595.980, 1325.000], ["TopMetal1", 671.580, 1325.000], ["TopMetal1", 747.180, 1325.000], ["TopMetal1", 822.780, 1325.000], ["TopMetal1", 898.380, 1325.000], ["TopMetal1", 973.980, 1325.000], ["TopMetal1", 1049.580, 1325.000], ["TopMetal1", 1125.180, 1325.000], ["TopMetal1", 1200.780, 1325.000], ["TopMetal1", 1276.380, 1325.000], ["TopMetal1", 1351.980, 1325.000], ["TopMetal1", 1427.580, 1325.000], ["TopMetal1", 1503.180, 1325.000], ["TopMetal1", 1578.780, 1325.000], ["TopMetal1", 1654.380, 1325.000], ["TopMetal1", 1729.980, 1325.000], ["TopMetal1", 1805.580, 1325.000], ["TopMetal1", 1881.180, 1325.000], ["TopMetal1", 1956.780, 1325.000], ["TopMetal1", 2032.380, 1325.000], ["TopMetal1", 2107.980, 1325.000], ["TopMetal1", 2183.580, 1325.000], ["TopMetal1", 2259.180, 1325.000], ["TopMetal1", 2334.780, 1325.000], ["TopMetal1", 2410.380, 1325.000], ["TopMetal1", 2485.980, 1325.000], ["TopMetal1", 2561.580, 1325.000], ["TopMetal1", 2637.180, 1325.000], ["TopMetal1", 2712.780, 1325.000], ["TopMetal1", 66.780, 1425.000], ["TopMetal1", 142.380, 1425.000], ["TopMetal1", 217.980, 1425.000], ["TopMetal1", 293.580, 1425.000], ["TopMetal1", 369.180, 1425.000], ["TopMetal1", 444.780, 1425.000], ["TopMetal1", 520.380, 1425.000], ["TopMetal1", 595.980, 1425.000], ["TopMetal1", 671.580, 1425.000], ["TopMetal1", 747.180, 1425.000], ["TopMetal1", 822.780, 1425.000], ["TopMetal1", 898.380, 1425.000], ["TopMetal1", 973.980, 1425.000], ["TopMetal1", 1049.580, 1425.000], ["TopMetal1", 1125.180, 1425.000], ["TopMetal1", 1200.780, 1425.000], ["TopMetal1", 1276.380, 1425.000], ["TopMetal1", 1351.980, 1425.000], ["TopMetal1", 1427.580, 1425.000], ["TopMetal1", 1503.180, 1425.000], ["TopMetal1", 1578.780, 1425.000], ["TopMetal1", 1654.380, 1425.000], ["TopMetal1", 1729.980, 1425.000], ["TopMetal1", 1805.580, 1425.000], ["TopMetal1", 1881.180, 1425.000], ["TopMetal1", 1956.780, 1425.000], ["TopMetal1", 2032.380, 1425.000], ["TopMetal1", 2107.980, 1425.000], ["TopMetal1", 2183.580, 1425.000], ["TopMetal1", 2259.180, 1425.000], ["TopMetal1", 2334.780, 1425.000], ["TopMetal1", 2410.380, 1425.000], ["TopMetal1", 2485.980, 1425.000], ["TopMetal1", 2561.580, 1425.000], ["TopMetal1", 2637.180, 1425.000], ["TopMetal1", 2712.780, 1425.000], ["TopMetal1", 66.780, 1525.000], ["TopMetal1", 142.380, 1525.000], ["TopMetal1", 217.980, 1525.000], ["TopMetal1", 293.580, 1525.000], ["TopMetal1", 369.180, 1525.000], ["TopMetal1", 444.780, 1525.000], ["TopMetal1", 520.380, 1525.000], ["TopMetal1", 595.980, 1525.000], ["TopMetal1", 671.580, 1525.000], ["TopMetal1", 747.180, 1525.000], ["TopMetal1", 822.780, 1525.000], ["TopMetal1", 898.380, 1525.000], ["TopMetal1", 973.980, 1525.000], ["TopMetal1", 1049.580, 1525.000], ["TopMetal1", 1125.180, 1525.000], ["TopMetal1", 1200.780, 1525.000], ["TopMetal1", 1276.380, 1525.000], ["TopMetal1", 1351.980, 1525.000], ["TopMetal1", 1427.580, 1525.000], ["TopMetal1", 1503.180, 1525.000], ["TopMetal1", 1578.780, 1525.000], ["TopMetal1", 1654.380, 1525.000], ["TopMetal1", 1729.980, 1525.000], ["TopMetal1", 1805.580, 1525.000], ["TopMetal1", 1881.180, 1525.000], ["TopMetal1", 1956.780, 1525.000], ["TopMetal1", 2032.380, 1525.000], ["TopMetal1", 2107.980, 1525.000], ["TopMetal1", 2183.580, 1525.000], ["TopMetal1", 2259.180, 1525.000], ["TopMetal1", 2334.780, 1525.000], ["TopMetal1", 2410.380, 1525.000], ["TopMetal1", 2485.980, 1525.000], ["TopMetal1", 2561.580, 1525.000], ["TopMetal1", 2637.180, 1525.000], ["TopMetal1", 2712.780, 1525.000], ["TopMetal1", 66.780, 1625.000], ["TopMetal1", 142.380, 1625.000], ["TopMetal1", 217.980, 1625.000], ["TopMetal1", 293.580, 1625.000], ["TopMetal1", 369.180, 1625.000], ["TopMetal1", 444.780, 1625.000], ["TopMetal1", 520.380, 1625.000], ["TopMetal1", 595.980, 1625.000], ["TopMetal1", 671.580, 1625.000], ["TopMetal1", 747.180, 1625.000], ["TopMetal1", 822.780, 1625.000], ["TopMetal1", 898.380, 1625.000], ["TopMetal1", 973.980, 1625.000], ["TopMetal1", 1049.580, 1625.000], ["TopMetal1", 1125.180, 1625.000], ["TopMetal1", 1200.780, 1625.000], ["TopMetal1", 1276.380, 1625.000], ["TopMetal1", 1351.980, 1625.000], ["TopMetal1", 1427.580, 1625.000], ["TopMetal1", 1503.180, 1625.000], ["TopMetal1", 1578.780, 1625.000], ["TopMetal1", 1654.380, 1625.000], ["TopMetal1", 1729.980, 1625.000], ["TopMetal1", 1805.580, 1625.000], ["TopMetal1", 1881.180, 1625.000], ["TopMetal1", 1956.780, 1625.000], ["TopMetal1", 2032.380, 1625.000], ["TopMetal1", 2107.980, 1625.000], ["TopMetal1", 2183.580, 1625.000], ["TopMetal1", 2259.180, 1625.000], ["TopMetal1", 2334.780, 1625.000], ["TopMetal1", 2410.380, 1625.000], ["TopMetal1", 2485.980, 1625.000], ["TopMetal1", 2561.580, 1625.000], ["TopMetal1", 2637.180, 1625.000], ["TopMetal1", 2712.780, 1625.000], ["TopMetal1", 19.880, 1725.000], ["TopMetal1", 66.780, 1725.000], ["TopMetal1", 142.380, 1725.000], ["TopMetal1", 217.980, 1725.000], ["TopMetal1", 293.580, 1725.000], ["TopMetal1", 369.180, 1725.000], ["TopMetal1", 444.780, 1725.000], ["TopMetal1", 520.380, 1725.000], ["TopMetal1", 595.980, 1725.000], ["TopMetal1", 671.580, 1725.000], ["TopMetal1", 747.180, 1725.000], ["TopMetal1", 822.780, 1725.000], ["TopMetal1", 898.380, 1725.000], ["TopMetal1", 973.980, 1725.000], ["TopMetal1", 1049.580, 1725.000], ["TopMetal1", 1125.180, 1725.000], ["TopMetal1", 1200.780, 1725.000], ["TopMetal1", 1276.380, 1725.000], ["TopMetal1", 1351.980, 1725.000], ["TopMetal1", 1427.580, 1725.000], ["TopMetal1", 1503.180, 1725.000], ["TopMetal1", 1578.780, 1725.000], ["TopMetal1", 1654.380, 1725.000], ["TopMetal1", 1729.980, 1725.000], ["TopMetal1", 1805.580, 1725.000], ["TopMetal1", 1881.180, 1725.000], ["TopMetal1", 1956.780, 1725.000], ["TopMetal1", 2032.380, 1725.000], ["TopMetal1", 2107.980, 1725.000], ["TopMetal1", 2183.580, 1725.000], ["TopMetal1", 2259.180, 1725.000], ["TopMetal1", 2334.780, 1725.000], ["TopMetal1", 2410.380, 1725.000], ["TopMetal1", 2485.980, 1725.000], ["TopMetal1", 2561.580, 1725.000], ["TopMetal1", 2637.180, 1725.000], ["TopMetal1", 2712.780, 1725.000], ["TopMetal1", 19.880, 1825.000], ["TopMetal1", 66.780, 1825.000], ["TopMetal1", 142.380, 1825.000], ["TopMetal1", 217.980, 1825.000], ["TopMetal1", 293.580, 1825.000], ["TopMetal1", 369.180, 1825.000], ["TopMetal1", 444.780, 1825.000], ["TopMetal1", 520.380, 1825.000], ["TopMetal1", 595.980, 1825.000], ["TopMetal1", 671.580, 1825.000], ["TopMetal1", 747.180, 1825.000], ["TopMetal1", 822.780, 1825.000], ["TopMetal1", 898.380, 1825.000], ["TopMetal1", 973.980, 1825.000], ["TopMetal1", 1049.580, 1825.000], ["TopMetal1", 1125.180, 1825.000], ["TopMetal1", 1200.780, 1825.000], ["TopMetal1", 1276.380, 1825.000], ["TopMetal1", 1351.980, 1825.000], ["TopMetal1", 1427.580, 1825.000], ["TopMetal1", 1503.180, 1825.000], ["TopMetal1", 1578.780, 1825.000], ["TopMetal1", 1654.380, 1825.000], ["TopMetal1", 1729.980, 1825.000], ["TopMetal1", 1805.580, 1825.000], ["TopMetal1", 1881.180, 1825.000], ["TopMetal1", 1956.780, 1825.000], ["TopMetal1", 2032.380, 1825.000], ["TopMetal1", 2107.980, 1825.000], ["TopMetal1", 2183.580, 1825.000], ["TopMetal1", 2259.180, 1825.000], ["TopMetal1", 2334.780, 1825.000], ["TopMetal1", 2410.380, 1825.000], ["TopMetal1", 2485.980, 1825.000], ["TopMetal1", 2561.580, 1825.000], ["TopMetal1", 2637.180, 1825.000], ["TopMetal1", 2712.780, 1825.000]]
sources.VSS = [["TopMetal1", 28.980, 75.000], ["TopMetal1", 104.580, 75.000], ["TopMetal1", 180.180, 75.000], ["TopMetal1", 255.780, 75.000], ["TopMetal1", 331.380, 75.000], ["TopMetal1", 406.980, 75.000], ["TopMetal1", 482.580, 75.000], ["TopMetal1", 558.180, 75.000], ["TopMetal1", 633.780, 75.000], ["TopMetal1", 709.380, 75.000], ["TopMetal1", 784.980, 75.000], ["TopMetal1", 860.580, 75.000], ["TopMetal1", 936.180, 75.000], ["TopMetal1", 1011.780, 75.000], ["TopMetal1", 1087.380, 75.000], ["TopMetal1", 1162.980, 75.000], ["TopMetal1", 1238.580, 75.000], ["TopMetal1", 1314.180, 75.000], ["TopMetal1", 1389.780, 75.000], ["TopMetal1", 1465.380, 75.000], ["TopMetal1", 1540.980, 75.000], ["TopMetal1", 1616.580, 75.000], ["TopMetal1", 1692.180, 75.000], ["TopMetal1", 1767.780, 75.000], ["TopMetal1", 1843.380, 75.000], ["TopMetal1", 1918.980, 75.000], ["TopMetal1", 1994.580, 75.000], ["TopMetal1", 2070.180, 75.000], ["TopMetal1", 2145.780, 75.000], ["TopMetal1", 2221.380, 75.000], ["TopMetal1", 2296.980, 75.000], ["TopMetal1", 2372.580, 75.000], ["TopMetal1", 2448.180, 75.000], ["TopMetal1", 2523.780, 75.000], ["TopMetal1", 2599.380, 75.000], ["TopMetal1", 2674.980, 75.000], ["TopMetal1", 2750.580, 75.000], ["TopMetal1", 28.980, 175.000], ["TopMetal1", 104.580, 175.000], ["TopMetal1", 180.180, 175.000], ["TopMetal1", 255.780, 175.000], ["TopMetal1", 331.380, 175.000], ["TopMetal1", 406.980, 175.000], ["TopMetal1", 482.580, 175.000], ["TopMetal1", 558.180, 175.000], ["TopMetal1", 633.780, 175.000], ["TopMetal1", 709.380, 175.000], ["TopMetal1", 784.980, 175.000], ["TopMetal1", 860.580, 175.000], ["TopMetal1", 936.180, 175.000], ["TopMetal1", 1011.780, 175.000], ["TopMetal1", 1087.380, 175.000], ["TopMetal1", 1162.980, 175.000], ["TopMetal1", 1238.580, 175.000], ["TopMetal1", 1314.180, 175.000], ["TopMetal1", 1389.780, 175.000], ["TopMetal1", 1465.380, 175.000], ["TopMetal1", 1540.980, 175.000], ["TopMetal1", 1616.580, 175.000], ["TopMetal1", 1692.180, 175.000], ["TopMetal1", 1767.780, 175.000], ["TopMetal1", 1843.380, 175.000], ["TopMetal1", 1918.980, 175.000], ["TopMetal1", 1994.580, 175.000], ["TopMetal1", 2070.180, 175.000], ["TopMetal1", 2145.780, 175.000], ["TopMetal1", 2221.380, 175.000], ["TopMetal1", 2296.980, 175.000], ["TopMetal1", 2372.580, 175.000], ["TopMetal1", 2448.180, 175.000], ["TopMetal1", 2523.780, 175.000], ["TopMetal1", 2599.380, 175.000], ["TopMetal1", 2674.980, 175.000], ["TopMetal1", 2750.580, 175.000], ["TopMetal1", 28.980, 275.000], ["TopMetal1", 104.580, 275.000], ["TopMetal1", 180.180, 275.000], ["TopMetal1", 255.780, 275.000], ["TopMetal1", 331.380, 275.000], ["TopMetal1", 406.980, 275.000], ["TopMetal1", 482.580, 275.000], ["TopMetal1", 558.180, 275.000], ["TopMetal1", 633.780, 275.000], ["TopMetal1", 709.380, 275.000], ["TopMetal1", 784.980, 275.000], ["TopMetal1", 860.580, 275.000], ["TopMetal1", 936.180, 275.000], ["TopMetal1", 1011.780, 275.000], ["TopMetal1", 1087.380, 275.000], ["TopMetal1", 1162.980, 275.000], ["TopMetal1", 1238.580, 275.000], ["TopMetal1", 1314.180, 275.000], ["TopMetal1", 1389.780, 275.000], ["TopMetal1", 1465.380, 275.000], ["TopMetal1", 1540.980, 275.000], ["TopMetal1", 1616.580, 275.000], ["TopMetal1", 1692.180, 275.000], ["TopMetal1", 1767.780, 275.000], ["TopMetal1", 1843.380, 275.000], ["TopMetal1", 1918.980, 275.000], ["TopMetal1", 1994.580, 275.000], ["TopMetal1", 2070.180, 275.000], ["TopMetal1", 2145.780, 275.000], ["TopMetal1", 2221.380, 275.000], ["TopMetal1", 2296.980, 275.000], ["TopMetal1", 2372.580, 275.000], ["TopMetal1", 2448.180, 275.000], ["TopMetal1", 2523.780, 275.000], ["TopMetal1", 2599.380, 275.000], ["TopMetal1", 2674.980, 275.000], ["TopMetal1", 2750.580, 275.000], ["TopMetal1", 28.980, 375.000], ["TopMetal1", 104.580, 375.000], ["TopMetal1", 180.180, 375.000], ["TopMetal1", 255.780, 375.000], ["TopMetal1", 331.380, 375.000], ["TopMetal1", 406.980, 375.000], ["TopMetal1", 482.580, 375.000], ["TopMetal1", 558.180, 375.000], ["TopMetal1", 633.780, 375.000], ["TopMetal1", 709.380, 375.000], ["TopMetal1", 784.980, 375.000], ["TopMetal1", 860.580, 375.000], ["TopMetal1", 936.180, 375.000], ["TopMetal1", 1011.780, 375.000], ["TopMetal1", 1087.380, 375.000], ["TopMetal1", 1162.980, 375.000], ["TopMetal1", 1238.580, 375.000], ["TopMetal1", 1314.180, 375.000], ["TopMetal1", 1389.780, 375.000], ["TopMetal1", 1465.380, 375.000], ["TopMetal1", 1540.980, 375.000], ["TopMetal1", 1616.580, 375.000], ["TopMetal1", 1692.180, 375.000], ["TopMetal1", 1767.780, 375.000], ["TopMetal1", 1843.380, 375.000], ["TopMetal1", 1918.980, 375.000], ["TopMetal1", 1994.580, 375.000], ["TopMetal1", 2070.180, 375.000], ["TopMetal1", 2145.780, 375.000], ["TopMetal1", 2221.380, 375.000], ["TopMetal1", 2296.980, 375.000], ["TopMetal1", 2372.580, 375.000], ["TopMetal1", 2448.180, 375.000], ["TopMetal1", 2523.780, 375.000], ["TopMetal1", 2599.380, 375.000], ["TopMetal1", 2674.980, 375.000], ["TopMetal1", 2750.580, 375.000], ["TopMetal1", 28.980, 475.000], ["TopMetal1", 104.580, 475.000], ["TopMetal1", 180.180, 475.000], ["TopMetal1", 255.780, 475.000], ["TopMetal1", 331.380, 475.000], ["TopMetal1", 406.980, 475.000], ["TopMetal1", 482.580, 475.000], ["TopMetal1", 558.180, 475.000], ["TopMetal1", 633.780, 475.000], ["TopMetal1", 709.380, 475.000], ["TopMetal1", 784.980, 475.000], ["TopMetal1", 860.580, 475.000], ["TopMetal1", 936.180, 475.000], ["TopMetal1", 1011.780, 475.000], ["TopMetal1", 1087.380, 475.000], ["TopMetal1", 1162.980, 475.000], ["TopMetal1", 1238.580, 475.000], ["TopMetal1", 1314.180, 475.000], ["TopMetal1", 1389.780, 475.000], ["TopMetal1", 1465.380, 475.000], ["TopMetal1", 1540.980, 475.000], ["TopMetal1", 1616.580, 475.000], ["TopMetal1", 1692.180, 475.000], ["TopMetal1", 1767.780, 475.000], ["TopMetal1", 1843.380, 475.000], ["TopMetal1", 1918.980, 475.000], ["TopMetal1", 1994.580, 475.000], ["TopMetal1", 2070.180, 475.000], ["TopMetal1", 2145.780, 475.000], ["TopMetal1", 2221.380, 475.000], ["TopMetal1", 2296.980, 475.000], ["TopMetal1", 2372.580, 475.000], ["TopMetal1", 2448.180, 475.000], ["TopMetal1", 2523.780, 475.000], ["TopMetal1", 2599.380, 475.000], ["TopMetal1", 2674.980, 475.000], ["TopMetal1", 2750.580, 475.000], ["TopMetal1", 28.980, 575.000], ["TopMetal1", 104.580, 575.000], ["TopMetal1", 180.180, 575.000], ["TopMetal1", 255.780, 575.000], ["TopMetal1", 331.380, 575.000], ["TopMetal1", 406.980, 575.000], ["TopMetal1", 482.580, 575.000], ["TopMetal1", 558.180, 575.000], ["TopMetal1", 633.780, 575.000], ["TopMetal1", 709.380, 575.000], ["TopMetal1", 784.980, 575.000], ["TopMetal1", 860.580, 575.000], ["TopMetal1", 936.180, 575.000], ["TopMetal1", 1011.780, 575.000], ["TopMetal1", 1087.380, 575.000], ["TopMetal1", 1162.980, 575.000], ["TopMetal1", 1238.580, 575.000], ["TopMetal1", 1314.180, 575.000], ["TopMetal1", 1389.780, 575.000], ["TopMetal1", 1465.380, 575.000], ["TopMetal1", 1540.980, 575.000], ["TopMetal1", 1616.580, 575.000], ["TopMetal1", 1692.180, 575.000], ["TopMetal1", 1767.780, 575.000], ["TopMetal1", 1843.380, 575.000], ["TopMetal1", 1918.980, 575.000], ["TopMetal1", 1994.580, 575.000], ["TopMetal1", 2070.180, 575.000], ["TopMetal1", 2145.780, 575.000], ["TopMetal1", 2221.380, 575.000], ["TopMetal1", 2296.980, 575.000], ["TopMetal1", 2372.580, 575.000], ["TopMetal1", 2448.180, 575.000], ["TopMetal1", 2523.780, 575.000], ["TopMetal1", 2599.380, 575.000], ["TopMetal1", 2674.980, 575.000], ["TopMetal1", 2750.580, 575.000], ["TopMetal1", 28.980, 675.000], ["TopMetal1", 104.580, 675.000], ["TopMetal1", 180.180, 675.000], ["TopMetal1", 255.780, 675.000], ["TopMetal1", 331.380, 675.000], ["TopMetal1", 406.980, 675.000], ["TopMetal1", 482.580, 675.000], ["TopMetal1", 558.180, 675.000], ["TopMetal1", 633.780, 675.000], ["TopMetal1", 709.380, 675.000], ["TopMetal1", 784.980, 675.000], ["TopMetal1", 860.580, 675.000], ["TopMetal1", 936.180, 675.000], ["TopMetal1", 1011.780, 675.000], ["TopMetal1", 1087.380, 675.000], ["TopMetal1", 1162.980, 675.000], ["TopMetal1", 1238.580, 675.000], ["TopMetal1", 1314.180, 675.000], ["TopMetal1", 1389.780, 675.000], ["TopMetal1", 1465.380, 675.000], ["TopMetal1", 1540.980, 675.000], ["TopMetal1", 1616.580, 675.000], ["TopMetal1", 1692.180, 675.000], ["TopMetal1", 1767.780, 675.000], ["TopMetal1", 1843.380, 675.000], ["TopMetal1", 1918.980, 675.000], ["TopMetal1", 1994.580, 675.000], ["TopMetal1", 2070.180, 675.000], ["TopMetal1", 2145.780, 675.000], ["TopMetal1", 2221.380, 675.000], ["TopMetal1", 2296.980, 675.000], ["TopMetal1", 2372.580, 675.000], ["TopMetal1", 2448.180, 675.000], ["TopMetal1", 2523.780, 675.000], ["TopMetal1", 2599.380, 675.000], ["TopMetal1", 2674.980, 675.000], ["TopMetal1", 2750.580, 675.000], ["TopMetal1", 28.980, 775.000], ["TopMetal1", 104.580, 775.000], ["TopMetal1", 180.180, 775.000], ["TopMetal1", 255.780, 775.000], ["TopMetal1", 331.380, 775.000], ["TopMetal1", 406.980, 775.000], ["TopMetal1", 482.580, 775.000], ["TopMetal1", 558.180, 775.000], ["TopMetal1", 633.780, 775.000], ["TopMetal1", 709.380, 775.000], ["TopMetal1", 784.980, 775.000], ["TopMetal1", 860.580, 775.000], ["TopMetal1", 936.180, 775.000], ["TopMetal1", 1011.780, 775.000], ["TopMetal1", 1087.380, 775.000], ["TopMetal1", 1162.980, 775.000], ["TopMetal1", 1238.580, 775.000], ["TopMetal1", 1314.180, 775.000], ["TopMetal1", 1389.780, 775.000], ["TopMetal1", 1465.380, 775.000], ["TopMetal1", 1540.980, 775.000], ["TopMetal1", 1616.580, 775.000], ["TopMetal1", 1692.180, 775.000], ["TopMetal1", 1767.780, 775.000], ["TopMetal1", 1843.380, 775.000], ["TopMetal1", 1918.980, 775.000], ["TopMetal1", 1994.580, 775.000], ["TopMetal1", 2070.180, 775.000], ["TopMetal1", 2145.780, 775.000], ["TopMetal1", 2221.380, 775.000], ["TopMetal1", 2296.980, 775.000], ["TopMetal1", 2372.580, 775.000], ["TopMetal1", 2448.180, 775.000], ["TopMetal1", 2523.780, 775.000], ["TopMetal1", 2599.380, 775.000], ["TopMetal1", 2674.980, 775.000], ["TopMetal1", 2750.580, 775.000], ["TopMetal1", 28.980, 875.000], ["TopMetal1", 104.580, 875.000], ["TopMetal1", 180.180, 875.000], ["TopMetal1", 255.780, 875.000], ["TopMetal1", 331.380, 875.000], ["TopMetal1", 406.980, 875.000], ["TopMetal1", 482.580, 875.000], ["TopMetal1", 558.180, 875.000], ["TopMetal1", 633.780, 875.000], ["TopMetal1", 709.380, 875.000], ["TopMetal1", 784.980, 875.000], ["TopMetal1", 860.580, 875.000], ["TopMetal1", 936.180, 875.000], ["TopMetal1", 1011.780, 875.000], ["TopMetal1", 1087.380, 875.000], ["TopMetal1", 1162.980, 875.000], ["TopMetal1", 1238.580, 875.000], ["TopMetal1", 1314.180, 875.000], ["TopMetal1", 1389.780, 875.000], ["TopMetal1", 1465.380, 875.000], ["TopMetal1", 1540.980, 875.000], ["TopMetal1", 1616.580, 875.000], ["TopMetal1", 1692.180, 875.000], ["TopMetal1", 1767.780, 875.000], ["TopMetal1", 1843.380, 875.000], ["TopMetal1", 1918.980, 875.000], ["TopMetal1", 1994.580, 875.000], ["TopMetal1", 2070.180, 875.000], ["TopMetal1", 2145.780, 875.000], ["TopMetal1", 2221.380, 875.000], ["TopMetal1", 2296.980, 875.000], ["TopMetal1", 2372.580, 875.000], ["TopMetal1", 2448.180, 875.000], ["TopMetal1", 2523.780, 875.000], ["TopMetal1", 2599.380, 875.000], ["TopMetal1", 2674.980, 875.000], ["TopMetal1", 2750.580, 875.000], ["TopMetal1", 28.980, 975.000], ["TopMetal1", 104.580, 975.000], ["TopMetal1", 180.180, 975.000], ["TopMetal1", 255.780, 975.000], ["TopMetal1", 331.380, 975.000], ["TopMetal1", 406.980, 975.000], ["TopMetal1", 482.580, 975.000], ["TopMetal1", 558.180, 975.000], ["TopMetal1", 633.780, 975.000], ["TopMetal1", 709.380, 975.000], ["TopMetal1", 784.980, 975.000], ["TopMetal1", 860.580, 975.000], ["TopMetal1", 936.180, 975.000], ["TopMetal1", 1011.780, 975.000], ["TopMetal1", 1087.380, 975.000], ["TopMetal1", 1162.980, 975.000], ["TopMetal1", 1238.580, 975.000], ["TopMetal1", 1314.180, 975.000], ["TopMetal1", 1389.780, 975.000], ["TopMetal1", 1465.380, 975.000], ["TopMetal1", 1540.980, 975.000], ["TopMetal1", 1616.580, 975.000], ["TopMetal1", 1692.180, 975.000], ["TopMetal1", 1767.780, 975.000], ["TopMetal1", 1843.380, 975.000], ["TopMetal1", 1918.980, 975.000], ["TopMetal1", 1994.580, 975.000], ["TopMetal1", 2070.180, 975.000], ["TopMetal1", 2145.780, 975.000], ["TopMetal1", 2221.380, 975.000], ["TopMetal1", 2296.980, 975.000], ["TopMetal1", 2372.580, 975.000], ["TopMetal1", 2448.180, 975.000], ["TopMetal1", 2523.780, 975.000], ["TopMetal1", 2599.380, 975.000], ["TopMetal1", 2674.980, 975.000], ["TopMetal1", 2750.580, 975.000], ["TopMetal1", 28.980, 1075.000], ["TopMetal1", 104.580, 1075.000], ["TopMetal1", 180.180, 1075.000], ["TopMetal1", 255.780, 1075.000], ["TopMetal1", 331.380, 1075.000], ["TopMetal1", 406.980, 1075.000], ["TopMetal1", 482.580, 1075.000], ["TopMetal1", 558.180, 1075.000], ["TopMetal1", 633.780, 1075.000], ["TopMetal1", 709.380, 1075.000], ["TopMetal1", 784.980, 1075.000], ["TopMetal1", 860.580, 1075.000], ["TopMetal1", 936.180, 1075.000], ["TopMetal1", 1011.780, 1075.000], ["TopMetal1", 1087.380, 1075.000], ["TopMetal1", 1162.980, 1075.000], ["TopMetal1", 1238.580, 1075.000], ["TopMetal1", 1314.180, 1075.000], ["TopMetal1", 1389.780, 1075.000], ["TopMetal1", 1465.380, 1075.000], ["TopMetal1", 1540.980, 1075.000], ["TopMetal1", 1616.580, 1075.000], ["TopMetal1", 1692.180, 1075.000], ["TopMetal1", 1767.780, 1075.000], ["TopMetal1", 1843.380, 1075.000], ["TopMetal1", 1918.980, 1075.000], ["TopMetal1", 1994.580, 1075.000], ["TopMetal1", 2070.180, 1075.000], ["TopMetal1", 2145.780, 1075.000], ["TopMetal1", 2221.380, 1075.000], ["TopMetal1", 2296.980, 1075.000], ["TopMetal1", 2372.580, 1075.000], ["TopMetal1", 2448.180, 1075.000], ["TopMetal1", 2523.780, 1075.000], ["TopMetal1", 2599.380, 1075.000], ["TopMetal1", 2674.980, 1075.000], ["TopMetal1", 2750.580, 1075.000], ["TopMetal1", 28.980, 1175.000], ["TopMetal1", 104.580, 1175.000], ["TopMetal1", 180.180, 1175.000], ["TopMetal1", 255.780, 1175.000], ["TopMetal1", 331.380, 1175.000], ["TopMetal1", 406.980, 1175.000], ["TopMetal1", 482.580, 1175.000], ["TopMetal1", 558.180, 1175.000], ["TopMetal1", 633.780, 1175.000], ["TopMetal1", 709.380, 1175.000], ["TopMetal1", 784.980, 1175.000], ["TopMetal1", 860.580, 1175.000], ["TopMetal1", 936.180, 1175.000], ["TopMetal1", 1011.780, 1175.000], ["TopMetal1", 1087.380, 1175.000], ["TopMetal1", 1162.980, 1175.000], ["TopMetal1", 1238.580, 1175.000], ["TopMetal1", 1314.180, 1175.000], ["TopMetal1", 1389.780, 1175.000], ["TopMetal1", 1465.380, 1175.000], ["TopMetal1", 1540.980, 1175.000], ["TopMetal1", 1616.580, 1175.000], ["TopMetal1", 1692.180, 1175.000], ["TopMetal1", 1767.780, 1175.000], ["TopMetal1", 1843.380, 1175.000], ["TopMetal1", 1918.980, 1175.000], ["TopMetal1", 1994.580, 1175.000], ["TopMetal1", 2070.180, 1175.000], ["TopMetal1", 2145.780, 1175.000], ["TopMetal1", 2221.380, 1175.000], ["TopMetal1", 2296.980, 1175.000], ["TopMetal1", 2372.580, 1175.000], ["TopMetal1", 2448.180, 1175.000], ["TopMetal1", 2523.780, 1175.000], ["TopMetal1", 2599.380, 1175.000], ["TopMetal1", 2674.980, 1175.000], ["TopMetal1", 2750.580, 1175.000], ["TopMetal1", 28.980, 1275.000], ["TopMetal1", 104.580, 1275.000], ["TopMetal1", 180.180, 1275.000], ["TopMetal1", 255.780, 1275.000], ["TopMetal1", 331.380, 1275.000], ["TopMetal1", 406.980, 1275.000], ["TopMetal1", 482.580, 1275.000], ["TopMetal1", 558.180, 1275.000], ["TopMetal1", 633.780, 1275.000], ["TopMetal1", 709.380, 1275.000], ["TopMetal1", 784.980, 1275.000], ["TopMetal1", 860.580, 1275.000], ["TopMetal1", 936.180, 1275.000], ["TopMetal1", 1011.780, 1275.000], ["TopMetal1", 1087.380, 1275.000], ["TopMetal1", 1162.980, 1275.000], ["TopMetal1", 1238.580, 1275.000], ["TopMetal1", 1314.180, 1275.000], ["TopMetal1", 1389.780, 1275.000], ["TopMetal1", 1465.380, 1275.000], ["TopMetal1", 1540.980, 1275.000], ["TopMetal1", 1616.580, 1275.000], ["TopMetal1", 1692.180, 1275.000], ["TopMetal1", 1767.780, 1275.000], ["TopMetal1", 1843.380, 1275.000], ["TopMetal1", 1918.980, 1275.000], ["TopMetal1", 1994.580, 1275.000], ["TopMetal1", 2070.180, 1275.000], ["TopMetal1", 2145.780, 1275.000], ["TopMetal1", 2221.380, 1275.000], ["TopMetal1", 2296.980, 1275.000], ["TopMetal1", 2372.580, 1275.000], ["TopMetal1", 2448.180, 1275.000], ["TopMetal1", 2523.780, 1275.000], ["TopMetal1", 2599.380, 1275.000], ["TopMetal1", 2674.980, 1275.000], ["TopMetal1", 2750.580, 1275.000], ["TopMetal1", 28.980, 1375.000], ["TopMetal1", 104.580, 1375.000], ["TopMetal1", 180.180, 1375.000], ["TopMetal1", 255.780, 1375.000], ["TopMetal1", 331.380, 1375.000], ["TopMetal1", 406.980, 1375.000], ["TopMetal1", 482.580, 1375.000], ["TopMetal1", 558.180, 1375.000], ["TopMetal1", 633.780, 1375.000], ["TopMetal1", 709.380, 1375.000], ["TopMetal1", 784.980, 1375.000], ["TopMetal1", 860.580, 1375.000], ["TopMetal1", 936.180, 1375.000], ["TopMetal1", 1011.780, 1375.000], ["TopMetal1", 1087.380, 1375.000], ["TopMetal1", 1162.980, 1375.000], ["TopMetal1", 1238.580, 1375.000], ["TopMetal1", 1314.180, 1375.000], ["TopMetal1", 1389.780, 1375.000], ["TopMetal1", 1465.380, 1375.000], ["TopMetal1", 1540.980, 1375.000], ["TopMetal1", 1616.580, 1375.000], ["TopMetal1", 1692.180, 1375.000], ["TopMetal1", 1767.780, 1375.000], ["TopMetal1", 1843.380, 1375.000], ["TopMetal1", 1918.980, 1375.000], ["TopMetal1", 1994.580, 1375.000], ["TopMetal1", 2070.180, 1375.000], ["TopMetal1", 2145.780, 1375.000], ["TopMetal1", 2221.380, 1375.000], ["TopMetal1", 2296.980, 1375.000], ["TopMetal1", 2372.580, 1375.000], ["TopMetal1", 2448.180, 1375.000], ["TopMetal1", 2523.780, 1375.000], ["TopMetal1", 2599.380, 1375.000], ["TopMetal1", 2674.980, 1375.000], ["TopMetal1", 2750.580, 1375.000], ["TopMetal1", 28.980, 1475.000], ["TopMetal1", 104.580, 1475.000], ["TopMetal1", 180.180, 1475.000], ["TopMetal1", 255.780, 1475.000], ["TopMetal1", 331.380, 1475.000], ["TopMetal1", 406.980, 1475.000], ["TopMetal1", 482.580, 1475.000], ["TopMetal1", 558.180, 1475.000], ["TopMetal1", 633.780, 1475.000], ["TopMetal1", 709.380, 1475.000], ["TopMetal1", 784.980, 1475.000], ["TopMetal1", 860.580, 1475.000], ["TopMetal1", 936.180, 1475.000], ["TopMetal1", 1011.780, 1475.000], ["TopMetal1", 1087.380, 1475.000], ["TopMetal1", 1162.980, 1475.000], ["TopMetal1", 1238.580, 1475.000], ["TopMetal1", 1314.180, 1475.000], ["TopMetal1", 1389.780, 1475.000], ["TopMetal1", 1465.380, 1475.000], ["TopMetal1", 1540.980, 1475.000], ["TopMetal1", 1616.580, 1475.000], ["TopMetal1", 1692.180, 1475.000], ["TopMetal1", 1767.780, 1475.000], ["TopMetal1", 1843.380, 1475.000], ["TopMetal1", 1918.980, 1475.000], ["TopMetal1", 1994.580, 1475.000], ["TopMetal1", 2070.180, 1475.000], ["TopMetal1", 2145.780, 1475.000], ["TopMetal1", 2221.380, 1475.000], ["TopMetal1", 2296.980, 1475.000], ["TopMetal1", 2372.580, 1475.000], ["TopMetal1", 2448.180, 1475.000], ["TopMetal1", 2523.780, 1475.000], ["TopMetal1", 2599.380, 1475.000], ["TopMetal1", 2674.980, 1475.000], ["TopMetal1", 2750.580, 1475.000], ["TopMetal1", 28.980, 1575.000], ["TopMetal1", 104.580, 1575.000], ["TopMetal1", 180.180, 1575.000], ["TopMetal1", 255.780, 1575.000], ["TopMetal1", 331.380, 1575.000], ["TopMetal1", 406.980, 1575.000], ["TopMetal1", 482.580, 1575.000], ["TopMetal1", 558.180, 1575.000], ["TopMetal1", 633.780, 1575.000], ["TopMetal1", 709.380, 1575.000], ["TopMetal1", 784.980, 1575.000], ["TopMetal1", 860.580, 1575.000], ["TopMetal1", 936.180, 1575.000], ["TopMetal1", 1011.780, 1575.000], ["TopMetal1", 1087.380, 1575.000], ["TopMetal1", 1162.980, 1575.000], ["TopMetal1", 1238.580, 1575.000], ["TopMetal1", 1314.180, 1575.000], ["TopMetal1", 1389.780, 1575.000], ["TopMetal1", 1465.380, 1575.000], ["TopMetal1", 1540.980, 1575.000], ["TopMetal1", 1616.580, 1575.000], ["TopMetal1", 1692.180, 1575.000], ["TopMetal1", 1767.780, 1575.000], ["TopMetal1", 1843.380, 1575.000], ["TopMetal1", 1918.980, 1575.000], ["TopMetal1", 1994.580, 1575.000], ["TopMetal1", 2070.180, 1575.000], ["TopMetal1", 2145.780, 1575.000], ["TopMetal1", 2221.380, 1575.000], ["TopMetal1", 2296.980, 1575.000], ["TopMetal1", 2372.580, 1575.000], ["TopMetal1", 2448.180, 1575.000], ["TopMetal1", 2523.780, 1575.000], ["TopMetal1", 2599.380, 1575.000], ["TopMetal1", 2674.980, 1575.000], ["TopMetal1", 2750.580, 1575.000], ["TopMetal1", 28.980, 1675.000], ["TopMetal1", 104.580, 1675.000], ["TopMetal1", 180.180, 1675.000], ["TopMetal1", 255.780, 1675.000], ["TopMetal1", 331.380, 1675.000], ["TopMetal1", 406.980, 1675.000], ["TopMetal1", 482.580, 1675.000], ["TopMetal1", 558.180, 1675.000], ["TopMetal1", 633.780, 1675.000], ["TopMetal1", 709.380, 1675.000], ["TopMetal1", 784.980, 1675.000], ["TopMetal1", 860.580, 1675.000], ["TopMetal1", 936.180, 1675.000], ["TopMetal1", 1011.780, 1675.000], ["TopMetal1", 1087.380, 1675.000], ["TopMetal1", 1162.980, 1675.000], ["TopMetal1", 1238.580, 1675.000], ["TopMetal1", 1314.180, 1675.000], ["TopMetal1", 1389.780, 1675.000], ["TopMetal1", 1465.380, 1675.000], ["TopMetal1", 1540.980, 1675.000], ["TopMetal1", 1616.580, 1675.000], ["TopMetal1", 1692.180, 1675.000], ["TopMetal1", 1767.780, 1675.000], ["TopMetal1", 1843.380, 1675.000], ["TopMetal1", 1918.980, 1675.000], ["TopMetal1", 1994.580, 1675.000], ["TopMetal1", 2070.180, 1675.000], ["TopMetal1", 2145.780, 1675.000], ["TopMetal1", 2221.380, 1675.000], ["TopMetal1", 2296.980, 1675.000], ["TopMetal1", 2372.580, 1675.000], ["TopMetal1", 2448.180, 1675.000], ["TopMetal1", 2523.780, 1675.000], ["TopMetal1", 2599.380, 1675.000], ["TopMetal1", 2674.980, 1675.000], ["TopMetal1", 2750.580, 1675.000], ["TopMetal1", 28.980, 1775.000], ["TopMetal1", 104.580, 1775.000], ["TopMetal1", 180.180, 1775.000], ["TopMetal1", 255.780, 1775.000], ["TopMetal1", 331.380, 1775.000], ["TopMetal1", 406.980, 1775.000], ["TopMetal1", 482.580, 1775.000], ["TopMetal1", 558.180, 1775.000], ["TopMetal1", 633.780, 1775.000], ["TopMetal1", 709.380, 1775.000], ["TopMetal1", 784.980, 1775.000], ["TopMetal1", 860.580, 1775.000], ["TopMetal1", 936.180, 1775.000], ["TopMetal1", 1011.780, 1775.000], ["TopMetal1", 1087.380, 1775.000], ["TopMetal1", 1162.980, 1775.000], ["TopMetal1", 1238.580, 1775.000], ["TopMetal1", 1314.180, 1775.000], ["TopMetal1", 1389.780, 1775.000], ["TopMetal1", 1465.380, 1775.000], ["TopMetal1", 1540.980, 1775.000], ["TopMetal1", 1616.580, 1775.000], ["TopMetal1", 1692.180, 1775.000], ["TopMetal1", 1767.780, 1775.000], ["TopMetal1", 1843.380, 1775.000], ["TopMetal1", 1918.980, 1775.000], ["TopMetal1", 1994.580, 1775.000], ["TopMetal1", 2070.180, 1775.000], ["TopMetal1", 2145.780, 1775.000], ["TopMetal1", 2221.380, 1775.000], ["TopMetal1", 2296.980, 1775.000], ["TopMetal1", 2372.580, 1775.000], ["TopMetal1", 2448.180, 1775.000], ["TopMetal1", 2523.780, 1775.000], ["TopMetal1", 2599.380, 1775.000], ["TopMetal1", 2674.980, 1775.000], ["TopMetal1", 2750.580, 1775.000]]
