# Feed points of the chip's TopMetal2 grid on the block's supply straps
# Written by flow/supply_sources.py from the straps of build/flow/7_droute.def:
# lines every 200 um per net, VDD from y = 100 um, VSS from y = 200 um

[power]
sources.VDD = [
    ["TopMetal1", 9.28, 100], ["TopMetal1", 9.28, 300], ["TopMetal1", 9.28, 500], ["TopMetal1", 9.28, 700],
    ["TopMetal1", 9.28, 900], ["TopMetal1", 9.28, 1100], ["TopMetal1", 9.28, 1300], ["TopMetal1", 9.28, 1500],
    ["TopMetal1", 9.28, 1700], ["TopMetal1", 9.28, 1900], ["TopMetal1", 9.28, 2100], ["TopMetal1", 9.28, 2300],
    ["TopMetal1", 9.28, 2500], ["TopMetal1", 9.28, 2700], ["TopMetal1", 9.28, 2900], ["TopMetal1", 9.28, 3100],
    ["TopMetal1", 143.73, 100], ["TopMetal1", 143.73, 300], ["TopMetal1", 143.73, 500], ["TopMetal1", 143.73, 700],
    ["TopMetal1", 143.73, 900], ["TopMetal1", 143.73, 1100], ["TopMetal1", 143.73, 1300], ["TopMetal1", 143.73, 1500],
    ["TopMetal1", 143.73, 1700], ["TopMetal1", 143.73, 1900], ["TopMetal1", 143.73, 2100], ["TopMetal1", 143.73, 2300],
    ["TopMetal1", 143.73, 2500], ["TopMetal1", 143.73, 2700], ["TopMetal1", 143.73, 2900], ["TopMetal1", 143.73, 3100],
    ["TopMetal1", 278.18, 100], ["TopMetal1", 278.18, 300], ["TopMetal1", 278.18, 500], ["TopMetal1", 278.18, 700],
    ["TopMetal1", 278.18, 900], ["TopMetal1", 278.18, 1100], ["TopMetal1", 278.18, 1300], ["TopMetal1", 278.18, 1500],
    ["TopMetal1", 278.18, 1700], ["TopMetal1", 278.18, 1900], ["TopMetal1", 278.18, 2100], ["TopMetal1", 278.18, 2300],
    ["TopMetal1", 278.18, 2500], ["TopMetal1", 278.18, 2700], ["TopMetal1", 278.18, 2900], ["TopMetal1", 278.18, 3100],
    ["TopMetal1", 412.63, 100], ["TopMetal1", 412.63, 300], ["TopMetal1", 412.63, 500], ["TopMetal1", 412.63, 700],
    ["TopMetal1", 412.63, 900], ["TopMetal1", 412.63, 1100], ["TopMetal1", 412.63, 1300], ["TopMetal1", 412.63, 1500],
    ["TopMetal1", 412.63, 1700], ["TopMetal1", 412.63, 1900], ["TopMetal1", 412.63, 2100], ["TopMetal1", 412.63, 2300],
    ["TopMetal1", 412.63, 2500], ["TopMetal1", 412.63, 2700], ["TopMetal1", 412.63, 2900], ["TopMetal1", 412.63, 3100],
    ["TopMetal1", 547.08, 100], ["TopMetal1", 547.08, 300], ["TopMetal1", 547.08, 500], ["TopMetal1", 547.08, 700],
    ["TopMetal1", 547.08, 900], ["TopMetal1", 547.08, 1100], ["TopMetal1", 547.08, 1300], ["TopMetal1", 547.08, 1500],
    ["TopMetal1", 547.08, 1700], ["TopMetal1", 547.08, 1900], ["TopMetal1", 547.08, 2100], ["TopMetal1", 547.08, 2300],
    ["TopMetal1", 547.08, 2500], ["TopMetal1", 547.08, 2700], ["TopMetal1", 547.08, 2900], ["TopMetal1", 547.08, 3100],
    ["TopMetal1", 645.96, 100], ["TopMetal1", 645.96, 300], ["TopMetal1", 645.96, 500], ["TopMetal1", 645.96, 700],
    ["TopMetal1", 645.96, 900], ["TopMetal1", 645.96, 1100], ["TopMetal1", 645.96, 1300], ["TopMetal1", 645.96, 1500],
    ["TopMetal1", 645.96, 1700], ["TopMetal1", 645.96, 1900], ["TopMetal1", 645.96, 2100], ["TopMetal1", 645.96, 2300],
    ["TopMetal1", 645.96, 2500], ["TopMetal1", 645.96, 2700], ["TopMetal1", 645.96, 2900], ["TopMetal1", 645.96, 3100],
    ["TopMetal1", 795.46, 100], ["TopMetal1", 795.46, 300], ["TopMetal1", 795.46, 500], ["TopMetal1", 795.46, 700],
    ["TopMetal1", 795.46, 900], ["TopMetal1", 795.46, 1100], ["TopMetal1", 795.46, 1300], ["TopMetal1", 795.46, 1500],
    ["TopMetal1", 795.46, 1700], ["TopMetal1", 795.46, 1900], ["TopMetal1", 795.46, 2100], ["TopMetal1", 795.46, 2300],
    ["TopMetal1", 795.46, 2500], ["TopMetal1", 795.46, 2700], ["TopMetal1", 795.46, 2900], ["TopMetal1", 795.46, 3100],
    ["TopMetal1", 944.96, 100], ["TopMetal1", 944.96, 300], ["TopMetal1", 944.96, 500], ["TopMetal1", 944.96, 700],
    ["TopMetal1", 944.96, 900], ["TopMetal1", 944.96, 1100], ["TopMetal1", 944.96, 1300], ["TopMetal1", 944.96, 1500],
    ["TopMetal1", 944.96, 1700], ["TopMetal1", 944.96, 1900], ["TopMetal1", 944.96, 2100], ["TopMetal1", 944.96, 2300],
    ["TopMetal1", 944.96, 2500], ["TopMetal1", 944.96, 2700], ["TopMetal1", 944.96, 2900], ["TopMetal1", 944.96, 3100],
    ["TopMetal1", 1094.45, 100], ["TopMetal1", 1094.45, 300], ["TopMetal1", 1094.45, 500], ["TopMetal1", 1094.45, 700],
    ["TopMetal1", 1094.45, 900], ["TopMetal1", 1094.45, 1100], ["TopMetal1", 1094.45, 1300], ["TopMetal1", 1094.45, 1500],
    ["TopMetal1", 1094.45, 1700], ["TopMetal1", 1094.45, 1900], ["TopMetal1", 1094.45, 2100], ["TopMetal1", 1094.45, 2300],
    ["TopMetal1", 1094.45, 2500], ["TopMetal1", 1094.45, 2700], ["TopMetal1", 1094.45, 2900], ["TopMetal1", 1094.45, 3100],
    ["TopMetal1", 1243.95, 100], ["TopMetal1", 1243.95, 300], ["TopMetal1", 1243.95, 500], ["TopMetal1", 1243.95, 700],
    ["TopMetal1", 1243.95, 900], ["TopMetal1", 1243.95, 1100], ["TopMetal1", 1243.95, 1300], ["TopMetal1", 1243.95, 1500],
    ["TopMetal1", 1243.95, 1700], ["TopMetal1", 1243.95, 1900], ["TopMetal1", 1243.95, 2100], ["TopMetal1", 1243.95, 2300],
    ["TopMetal1", 1243.95, 2500], ["TopMetal1", 1243.95, 2700], ["TopMetal1", 1243.95, 2900], ["TopMetal1", 1243.95, 3100],
    ["TopMetal1", 1393.45, 100], ["TopMetal1", 1393.45, 300], ["TopMetal1", 1393.45, 500], ["TopMetal1", 1393.45, 700],
    ["TopMetal1", 1393.45, 900], ["TopMetal1", 1393.45, 1100], ["TopMetal1", 1393.45, 1300], ["TopMetal1", 1393.45, 1500],
    ["TopMetal1", 1393.45, 1700], ["TopMetal1", 1393.45, 1900], ["TopMetal1", 1393.45, 2100], ["TopMetal1", 1393.45, 2300],
    ["TopMetal1", 1393.45, 2500], ["TopMetal1", 1393.45, 2700], ["TopMetal1", 1393.45, 2900], ["TopMetal1", 1393.45, 3100],
    ["TopMetal1", 1542.95, 100], ["TopMetal1", 1542.95, 300], ["TopMetal1", 1542.95, 500], ["TopMetal1", 1542.95, 700],
    ["TopMetal1", 1542.95, 900], ["TopMetal1", 1542.95, 1100], ["TopMetal1", 1542.95, 1300], ["TopMetal1", 1542.95, 1500],
    ["TopMetal1", 1542.95, 1700], ["TopMetal1", 1542.95, 1900], ["TopMetal1", 1542.95, 2100], ["TopMetal1", 1542.95, 2300],
    ["TopMetal1", 1542.95, 2500], ["TopMetal1", 1542.95, 2700], ["TopMetal1", 1542.95, 2900], ["TopMetal1", 1542.95, 3100],
    ["TopMetal1", 1692.45, 100], ["TopMetal1", 1692.45, 300], ["TopMetal1", 1692.45, 500], ["TopMetal1", 1692.45, 700],
    ["TopMetal1", 1692.45, 900], ["TopMetal1", 1692.45, 1100], ["TopMetal1", 1692.45, 1300], ["TopMetal1", 1692.45, 1500],
    ["TopMetal1", 1692.45, 1700], ["TopMetal1", 1692.45, 1900], ["TopMetal1", 1692.45, 2100], ["TopMetal1", 1692.45, 2300],
    ["TopMetal1", 1692.45, 2500], ["TopMetal1", 1692.45, 2700], ["TopMetal1", 1692.45, 2900], ["TopMetal1", 1692.45, 3100],
    ["TopMetal1", 1841.94, 100], ["TopMetal1", 1841.94, 300], ["TopMetal1", 1841.94, 500], ["TopMetal1", 1841.94, 700],
    ["TopMetal1", 1841.94, 900], ["TopMetal1", 1841.94, 1100], ["TopMetal1", 1841.94, 1300], ["TopMetal1", 1841.94, 1500],
    ["TopMetal1", 1841.94, 1700], ["TopMetal1", 1841.94, 1900], ["TopMetal1", 1841.94, 2100], ["TopMetal1", 1841.94, 2300],
    ["TopMetal1", 1841.94, 2500], ["TopMetal1", 1841.94, 2700], ["TopMetal1", 1841.94, 2900], ["TopMetal1", 1841.94, 3100],
    ["TopMetal1", 1991.44, 100], ["TopMetal1", 1991.44, 300], ["TopMetal1", 1991.44, 500], ["TopMetal1", 1991.44, 700],
    ["TopMetal1", 1991.44, 900], ["TopMetal1", 1991.44, 1100], ["TopMetal1", 1991.44, 1300], ["TopMetal1", 1991.44, 1500],
    ["TopMetal1", 1991.44, 1700], ["TopMetal1", 1991.44, 1900], ["TopMetal1", 1991.44, 2100], ["TopMetal1", 1991.44, 2300],
    ["TopMetal1", 1991.44, 2500], ["TopMetal1", 1991.44, 2700], ["TopMetal1", 1991.44, 2900], ["TopMetal1", 1991.44, 3100],
    ["TopMetal1", 2140.94, 100], ["TopMetal1", 2140.94, 300], ["TopMetal1", 2140.94, 500], ["TopMetal1", 2140.94, 700],
    ["TopMetal1", 2140.94, 900], ["TopMetal1", 2140.94, 1100], ["TopMetal1", 2140.94, 1300], ["TopMetal1", 2140.94, 1500],
    ["TopMetal1", 2140.94, 1700], ["TopMetal1", 2140.94, 1900], ["TopMetal1", 2140.94, 2100], ["TopMetal1", 2140.94, 2300],
    ["TopMetal1", 2140.94, 2500], ["TopMetal1", 2140.94, 2700], ["TopMetal1", 2140.94, 2900], ["TopMetal1", 2140.94, 3100],
    ["TopMetal1", 2221.04, 100], ["TopMetal1", 2221.04, 300], ["TopMetal1", 2221.04, 500], ["TopMetal1", 2221.04, 700],
    ["TopMetal1", 2221.04, 900], ["TopMetal1", 2221.04, 1100], ["TopMetal1", 2221.04, 1300], ["TopMetal1", 2221.04, 1500],
    ["TopMetal1", 2221.04, 1700], ["TopMetal1", 2221.04, 1900], ["TopMetal1", 2221.04, 2100], ["TopMetal1", 2221.04, 2300],
    ["TopMetal1", 2221.04, 2500], ["TopMetal1", 2221.04, 2700], ["TopMetal1", 2221.04, 2900], ["TopMetal1", 2221.04, 3100],
]
sources.VSS = [
    ["TopMetal1", 15.28, 200], ["TopMetal1", 15.28, 400], ["TopMetal1", 15.28, 600], ["TopMetal1", 15.28, 800],
    ["TopMetal1", 15.28, 1000], ["TopMetal1", 15.28, 1200], ["TopMetal1", 15.28, 1400], ["TopMetal1", 15.28, 1600],
    ["TopMetal1", 15.28, 1800], ["TopMetal1", 15.28, 2000], ["TopMetal1", 15.28, 2200], ["TopMetal1", 15.28, 2400],
    ["TopMetal1", 15.28, 2600], ["TopMetal1", 15.28, 2800], ["TopMetal1", 15.28, 3000], ["TopMetal1", 149.73, 200],
    ["TopMetal1", 149.73, 400], ["TopMetal1", 149.73, 600], ["TopMetal1", 149.73, 800], ["TopMetal1", 149.73, 1000],
    ["TopMetal1", 149.73, 1200], ["TopMetal1", 149.73, 1400], ["TopMetal1", 149.73, 1600], ["TopMetal1", 149.73, 1800],
    ["TopMetal1", 149.73, 2000], ["TopMetal1", 149.73, 2200], ["TopMetal1", 149.73, 2400], ["TopMetal1", 149.73, 2600],
    ["TopMetal1", 149.73, 2800], ["TopMetal1", 149.73, 3000], ["TopMetal1", 284.18, 200], ["TopMetal1", 284.18, 400],
    ["TopMetal1", 284.18, 600], ["TopMetal1", 284.18, 800], ["TopMetal1", 284.18, 1000], ["TopMetal1", 284.18, 1200],
    ["TopMetal1", 284.18, 1400], ["TopMetal1", 284.18, 1600], ["TopMetal1", 284.18, 1800], ["TopMetal1", 284.18, 2000],
    ["TopMetal1", 284.18, 2200], ["TopMetal1", 284.18, 2400], ["TopMetal1", 284.18, 2600], ["TopMetal1", 284.18, 2800],
    ["TopMetal1", 284.18, 3000], ["TopMetal1", 418.63, 200], ["TopMetal1", 418.63, 400], ["TopMetal1", 418.63, 600],
    ["TopMetal1", 418.63, 800], ["TopMetal1", 418.63, 1000], ["TopMetal1", 418.63, 1200], ["TopMetal1", 418.63, 1400],
    ["TopMetal1", 418.63, 1600], ["TopMetal1", 418.63, 1800], ["TopMetal1", 418.63, 2000], ["TopMetal1", 418.63, 2200],
    ["TopMetal1", 418.63, 2400], ["TopMetal1", 418.63, 2600], ["TopMetal1", 418.63, 2800], ["TopMetal1", 418.63, 3000],
    ["TopMetal1", 553.08, 200], ["TopMetal1", 553.08, 400], ["TopMetal1", 553.08, 600], ["TopMetal1", 553.08, 800],
    ["TopMetal1", 553.08, 1000], ["TopMetal1", 553.08, 1200], ["TopMetal1", 553.08, 1400], ["TopMetal1", 553.08, 1600],
    ["TopMetal1", 553.08, 1800], ["TopMetal1", 553.08, 2000], ["TopMetal1", 553.08, 2200], ["TopMetal1", 553.08, 2400],
    ["TopMetal1", 553.08, 2600], ["TopMetal1", 553.08, 2800], ["TopMetal1", 553.08, 3000], ["TopMetal1", 651.96, 200],
    ["TopMetal1", 651.96, 400], ["TopMetal1", 651.96, 600], ["TopMetal1", 651.96, 800], ["TopMetal1", 651.96, 1000],
    ["TopMetal1", 651.96, 1200], ["TopMetal1", 651.96, 1400], ["TopMetal1", 651.96, 1600], ["TopMetal1", 651.96, 1800],
    ["TopMetal1", 651.96, 2000], ["TopMetal1", 651.96, 2200], ["TopMetal1", 651.96, 2400], ["TopMetal1", 651.96, 2600],
    ["TopMetal1", 651.96, 2800], ["TopMetal1", 651.96, 3000], ["TopMetal1", 801.46, 200], ["TopMetal1", 801.46, 400],
    ["TopMetal1", 801.46, 600], ["TopMetal1", 801.46, 800], ["TopMetal1", 801.46, 1000], ["TopMetal1", 801.46, 1200],
    ["TopMetal1", 801.46, 1400], ["TopMetal1", 801.46, 1600], ["TopMetal1", 801.46, 1800], ["TopMetal1", 801.46, 2000],
    ["TopMetal1", 801.46, 2200], ["TopMetal1", 801.46, 2400], ["TopMetal1", 801.46, 2600], ["TopMetal1", 801.46, 2800],
    ["TopMetal1", 801.46, 3000], ["TopMetal1", 950.96, 200], ["TopMetal1", 950.96, 400], ["TopMetal1", 950.96, 600],
    ["TopMetal1", 950.96, 800], ["TopMetal1", 950.96, 1000], ["TopMetal1", 950.96, 1200], ["TopMetal1", 950.96, 1400],
    ["TopMetal1", 950.96, 1600], ["TopMetal1", 950.96, 1800], ["TopMetal1", 950.96, 2000], ["TopMetal1", 950.96, 2200],
    ["TopMetal1", 950.96, 2400], ["TopMetal1", 950.96, 2600], ["TopMetal1", 950.96, 2800], ["TopMetal1", 950.96, 3000],
    ["TopMetal1", 1100.45, 200], ["TopMetal1", 1100.45, 400], ["TopMetal1", 1100.45, 600], ["TopMetal1", 1100.45, 800],
    ["TopMetal1", 1100.45, 1000], ["TopMetal1", 1100.45, 1200], ["TopMetal1", 1100.45, 1400], ["TopMetal1", 1100.45, 1600],
    ["TopMetal1", 1100.45, 1800], ["TopMetal1", 1100.45, 2000], ["TopMetal1", 1100.45, 2200], ["TopMetal1", 1100.45, 2400],
    ["TopMetal1", 1100.45, 2600], ["TopMetal1", 1100.45, 2800], ["TopMetal1", 1100.45, 3000], ["TopMetal1", 1249.95, 200],
    ["TopMetal1", 1249.95, 400], ["TopMetal1", 1249.95, 600], ["TopMetal1", 1249.95, 800], ["TopMetal1", 1249.95, 1000],
    ["TopMetal1", 1249.95, 1200], ["TopMetal1", 1249.95, 1400], ["TopMetal1", 1249.95, 1600], ["TopMetal1", 1249.95, 1800],
    ["TopMetal1", 1249.95, 2000], ["TopMetal1", 1249.95, 2200], ["TopMetal1", 1249.95, 2400], ["TopMetal1", 1249.95, 2600],
    ["TopMetal1", 1249.95, 2800], ["TopMetal1", 1249.95, 3000], ["TopMetal1", 1399.45, 200], ["TopMetal1", 1399.45, 400],
    ["TopMetal1", 1399.45, 600], ["TopMetal1", 1399.45, 800], ["TopMetal1", 1399.45, 1000], ["TopMetal1", 1399.45, 1200],
    ["TopMetal1", 1399.45, 1400], ["TopMetal1", 1399.45, 1600], ["TopMetal1", 1399.45, 1800], ["TopMetal1", 1399.45, 2000],
    ["TopMetal1", 1399.45, 2200], ["TopMetal1", 1399.45, 2400], ["TopMetal1", 1399.45, 2600], ["TopMetal1", 1399.45, 2800],
    ["TopMetal1", 1399.45, 3000], ["TopMetal1", 1548.95, 200], ["TopMetal1", 1548.95, 400], ["TopMetal1", 1548.95, 600],
    ["TopMetal1", 1548.95, 800], ["TopMetal1", 1548.95, 1000], ["TopMetal1", 1548.95, 1200], ["TopMetal1", 1548.95, 1400],
    ["TopMetal1", 1548.95, 1600], ["TopMetal1", 1548.95, 1800], ["TopMetal1", 1548.95, 2000], ["TopMetal1", 1548.95, 2200],
    ["TopMetal1", 1548.95, 2400], ["TopMetal1", 1548.95, 2600], ["TopMetal1", 1548.95, 2800], ["TopMetal1", 1548.95, 3000],
    ["TopMetal1", 1698.45, 200], ["TopMetal1", 1698.45, 400], ["TopMetal1", 1698.45, 600], ["TopMetal1", 1698.45, 800],
    ["TopMetal1", 1698.45, 1000], ["TopMetal1", 1698.45, 1200], ["TopMetal1", 1698.45, 1400], ["TopMetal1", 1698.45, 1600],
    ["TopMetal1", 1698.45, 1800], ["TopMetal1", 1698.45, 2000], ["TopMetal1", 1698.45, 2200], ["TopMetal1", 1698.45, 2400],
    ["TopMetal1", 1698.45, 2600], ["TopMetal1", 1698.45, 2800], ["TopMetal1", 1698.45, 3000], ["TopMetal1", 1847.94, 200],
    ["TopMetal1", 1847.94, 400], ["TopMetal1", 1847.94, 600], ["TopMetal1", 1847.94, 800], ["TopMetal1", 1847.94, 1000],
    ["TopMetal1", 1847.94, 1200], ["TopMetal1", 1847.94, 1400], ["TopMetal1", 1847.94, 1600], ["TopMetal1", 1847.94, 1800],
    ["TopMetal1", 1847.94, 2000], ["TopMetal1", 1847.94, 2200], ["TopMetal1", 1847.94, 2400], ["TopMetal1", 1847.94, 2600],
    ["TopMetal1", 1847.94, 2800], ["TopMetal1", 1847.94, 3000], ["TopMetal1", 1997.44, 200], ["TopMetal1", 1997.44, 400],
    ["TopMetal1", 1997.44, 600], ["TopMetal1", 1997.44, 800], ["TopMetal1", 1997.44, 1000], ["TopMetal1", 1997.44, 1200],
    ["TopMetal1", 1997.44, 1400], ["TopMetal1", 1997.44, 1600], ["TopMetal1", 1997.44, 1800], ["TopMetal1", 1997.44, 2000],
    ["TopMetal1", 1997.44, 2200], ["TopMetal1", 1997.44, 2400], ["TopMetal1", 1997.44, 2600], ["TopMetal1", 1997.44, 2800],
    ["TopMetal1", 1997.44, 3000], ["TopMetal1", 2146.94, 200], ["TopMetal1", 2146.94, 400], ["TopMetal1", 2146.94, 600],
    ["TopMetal1", 2146.94, 800], ["TopMetal1", 2146.94, 1000], ["TopMetal1", 2146.94, 1200], ["TopMetal1", 2146.94, 1400],
    ["TopMetal1", 2146.94, 1600], ["TopMetal1", 2146.94, 1800], ["TopMetal1", 2146.94, 2000], ["TopMetal1", 2146.94, 2200],
    ["TopMetal1", 2146.94, 2400], ["TopMetal1", 2146.94, 2600], ["TopMetal1", 2146.94, 2800], ["TopMetal1", 2146.94, 3000],
    ["TopMetal1", 2227.04, 200], ["TopMetal1", 2227.04, 400], ["TopMetal1", 2227.04, 600], ["TopMetal1", 2227.04, 800],
    ["TopMetal1", 2227.04, 1000], ["TopMetal1", 2227.04, 1200], ["TopMetal1", 2227.04, 1400], ["TopMetal1", 2227.04, 1600],
    ["TopMetal1", 2227.04, 1800], ["TopMetal1", 2227.04, 2000], ["TopMetal1", 2227.04, 2200], ["TopMetal1", 2227.04, 2400],
    ["TopMetal1", 2227.04, 2600], ["TopMetal1", 2227.04, 2800], ["TopMetal1", 2227.04, 3000],
]
