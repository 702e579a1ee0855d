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
    ["TopMetal1", 776.88, 100], ["TopMetal1", 776.88, 300], ["TopMetal1", 776.88, 500], ["TopMetal1", 776.88, 700],
    ["TopMetal1", 776.88, 900], ["TopMetal1", 776.88, 1100], ["TopMetal1", 776.88, 1300], ["TopMetal1", 776.88, 1500],
    ["TopMetal1", 776.88, 1700], ["TopMetal1", 776.88, 1900], ["TopMetal1", 776.88, 2100], ["TopMetal1", 776.88, 2300],
    ["TopMetal1", 776.88, 2500], ["TopMetal1", 776.88, 2700], ["TopMetal1", 776.88, 2900], ["TopMetal1", 776.88, 3100],
    ["TopMetal1", 907.79, 100], ["TopMetal1", 907.79, 300], ["TopMetal1", 907.79, 500], ["TopMetal1", 907.79, 700],
    ["TopMetal1", 907.79, 900], ["TopMetal1", 907.79, 1100], ["TopMetal1", 907.79, 1300], ["TopMetal1", 907.79, 1500],
    ["TopMetal1", 907.79, 1700], ["TopMetal1", 907.79, 1900], ["TopMetal1", 907.79, 2100], ["TopMetal1", 907.79, 2300],
    ["TopMetal1", 907.79, 2500], ["TopMetal1", 907.79, 2700], ["TopMetal1", 907.79, 2900], ["TopMetal1", 907.79, 3100],
    ["TopMetal1", 1038.71, 100], ["TopMetal1", 1038.71, 300], ["TopMetal1", 1038.71, 500], ["TopMetal1", 1038.71, 700],
    ["TopMetal1", 1038.71, 900], ["TopMetal1", 1038.71, 1100], ["TopMetal1", 1038.71, 1300], ["TopMetal1", 1038.71, 1500],
    ["TopMetal1", 1038.71, 1700], ["TopMetal1", 1038.71, 1900], ["TopMetal1", 1038.71, 2100], ["TopMetal1", 1038.71, 2300],
    ["TopMetal1", 1038.71, 2500], ["TopMetal1", 1038.71, 2700], ["TopMetal1", 1038.71, 2900], ["TopMetal1", 1038.71, 3100],
    ["TopMetal1", 1169.62, 100], ["TopMetal1", 1169.62, 300], ["TopMetal1", 1169.62, 500], ["TopMetal1", 1169.62, 700],
    ["TopMetal1", 1169.62, 900], ["TopMetal1", 1169.62, 1100], ["TopMetal1", 1169.62, 1300], ["TopMetal1", 1169.62, 1500],
    ["TopMetal1", 1169.62, 1700], ["TopMetal1", 1169.62, 1900], ["TopMetal1", 1169.62, 2100], ["TopMetal1", 1169.62, 2300],
    ["TopMetal1", 1169.62, 2500], ["TopMetal1", 1169.62, 2700], ["TopMetal1", 1169.62, 2900], ["TopMetal1", 1169.62, 3100],
    ["TopMetal1", 1300.53, 100], ["TopMetal1", 1300.53, 300], ["TopMetal1", 1300.53, 500], ["TopMetal1", 1300.53, 700],
    ["TopMetal1", 1300.53, 900], ["TopMetal1", 1300.53, 1100], ["TopMetal1", 1300.53, 1300], ["TopMetal1", 1300.53, 1500],
    ["TopMetal1", 1300.53, 1700], ["TopMetal1", 1300.53, 1900], ["TopMetal1", 1300.53, 2100], ["TopMetal1", 1300.53, 2300],
    ["TopMetal1", 1300.53, 2500], ["TopMetal1", 1300.53, 2700], ["TopMetal1", 1300.53, 2900], ["TopMetal1", 1300.53, 3100],
    ["TopMetal1", 1431.45, 100], ["TopMetal1", 1431.45, 300], ["TopMetal1", 1431.45, 500], ["TopMetal1", 1431.45, 700],
    ["TopMetal1", 1431.45, 900], ["TopMetal1", 1431.45, 1100], ["TopMetal1", 1431.45, 1300], ["TopMetal1", 1431.45, 1500],
    ["TopMetal1", 1431.45, 1700], ["TopMetal1", 1431.45, 1900], ["TopMetal1", 1431.45, 2100], ["TopMetal1", 1431.45, 2300],
    ["TopMetal1", 1431.45, 2500], ["TopMetal1", 1431.45, 2700], ["TopMetal1", 1431.45, 2900], ["TopMetal1", 1431.45, 3100],
    ["TopMetal1", 1563.05, 100], ["TopMetal1", 1563.05, 300], ["TopMetal1", 1563.05, 500], ["TopMetal1", 1563.05, 700],
    ["TopMetal1", 1563.05, 900], ["TopMetal1", 1563.05, 1100], ["TopMetal1", 1563.05, 1300], ["TopMetal1", 1563.05, 1500],
    ["TopMetal1", 1563.05, 1700], ["TopMetal1", 1563.05, 1900], ["TopMetal1", 1563.05, 2100], ["TopMetal1", 1563.05, 2300],
    ["TopMetal1", 1563.05, 2500], ["TopMetal1", 1563.05, 2700], ["TopMetal1", 1563.05, 2900], ["TopMetal1", 1563.05, 3100],
    ["TopMetal1", 1694.65, 100], ["TopMetal1", 1694.65, 300], ["TopMetal1", 1694.65, 500], ["TopMetal1", 1694.65, 700],
    ["TopMetal1", 1694.65, 900], ["TopMetal1", 1694.65, 1100], ["TopMetal1", 1694.65, 1300], ["TopMetal1", 1694.65, 1500],
    ["TopMetal1", 1694.65, 1700], ["TopMetal1", 1694.65, 1900], ["TopMetal1", 1694.65, 2100], ["TopMetal1", 1694.65, 2300],
    ["TopMetal1", 1694.65, 2500], ["TopMetal1", 1694.65, 2700], ["TopMetal1", 1694.65, 2900], ["TopMetal1", 1694.65, 3100],
    ["TopMetal1", 1826.25, 100], ["TopMetal1", 1826.25, 300], ["TopMetal1", 1826.25, 500], ["TopMetal1", 1826.25, 700],
    ["TopMetal1", 1826.25, 900], ["TopMetal1", 1826.25, 1100], ["TopMetal1", 1826.25, 1300], ["TopMetal1", 1826.25, 1500],
    ["TopMetal1", 1826.25, 1700], ["TopMetal1", 1826.25, 1900], ["TopMetal1", 1826.25, 2100], ["TopMetal1", 1826.25, 2300],
    ["TopMetal1", 1826.25, 2500], ["TopMetal1", 1826.25, 2700], ["TopMetal1", 1826.25, 2900], ["TopMetal1", 1826.25, 3100],
    ["TopMetal1", 1957.84, 100], ["TopMetal1", 1957.84, 300], ["TopMetal1", 1957.84, 500], ["TopMetal1", 1957.84, 700],
    ["TopMetal1", 1957.84, 900], ["TopMetal1", 1957.84, 1100], ["TopMetal1", 1957.84, 1300], ["TopMetal1", 1957.84, 1500],
    ["TopMetal1", 1957.84, 1700], ["TopMetal1", 1957.84, 1900], ["TopMetal1", 1957.84, 2100], ["TopMetal1", 1957.84, 2300],
    ["TopMetal1", 1957.84, 2500], ["TopMetal1", 1957.84, 2700], ["TopMetal1", 1957.84, 2900], ["TopMetal1", 1957.84, 3100],
    ["TopMetal1", 2089.44, 100], ["TopMetal1", 2089.44, 300], ["TopMetal1", 2089.44, 500], ["TopMetal1", 2089.44, 700],
    ["TopMetal1", 2089.44, 900], ["TopMetal1", 2089.44, 1100], ["TopMetal1", 2089.44, 1300], ["TopMetal1", 2089.44, 1500],
    ["TopMetal1", 2089.44, 1700], ["TopMetal1", 2089.44, 1900], ["TopMetal1", 2089.44, 2100], ["TopMetal1", 2089.44, 2300],
    ["TopMetal1", 2089.44, 2500], ["TopMetal1", 2089.44, 2700], ["TopMetal1", 2089.44, 2900], ["TopMetal1", 2089.44, 3100],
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
    ["TopMetal1", 651.96, 2800], ["TopMetal1", 651.96, 3000], ["TopMetal1", 782.88, 200], ["TopMetal1", 782.88, 400],
    ["TopMetal1", 782.88, 600], ["TopMetal1", 782.88, 800], ["TopMetal1", 782.88, 1000], ["TopMetal1", 782.88, 1200],
    ["TopMetal1", 782.88, 1400], ["TopMetal1", 782.88, 1600], ["TopMetal1", 782.88, 1800], ["TopMetal1", 782.88, 2000],
    ["TopMetal1", 782.88, 2200], ["TopMetal1", 782.88, 2400], ["TopMetal1", 782.88, 2600], ["TopMetal1", 782.88, 2800],
    ["TopMetal1", 782.88, 3000], ["TopMetal1", 913.79, 200], ["TopMetal1", 913.79, 400], ["TopMetal1", 913.79, 600],
    ["TopMetal1", 913.79, 800], ["TopMetal1", 913.79, 1000], ["TopMetal1", 913.79, 1200], ["TopMetal1", 913.79, 1400],
    ["TopMetal1", 913.79, 1600], ["TopMetal1", 913.79, 1800], ["TopMetal1", 913.79, 2000], ["TopMetal1", 913.79, 2200],
    ["TopMetal1", 913.79, 2400], ["TopMetal1", 913.79, 2600], ["TopMetal1", 913.79, 2800], ["TopMetal1", 913.79, 3000],
    ["TopMetal1", 1044.71, 200], ["TopMetal1", 1044.71, 400], ["TopMetal1", 1044.71, 600], ["TopMetal1", 1044.71, 800],
    ["TopMetal1", 1044.71, 1000], ["TopMetal1", 1044.71, 1200], ["TopMetal1", 1044.71, 1400], ["TopMetal1", 1044.71, 1600],
    ["TopMetal1", 1044.71, 1800], ["TopMetal1", 1044.71, 2000], ["TopMetal1", 1044.71, 2200], ["TopMetal1", 1044.71, 2400],
    ["TopMetal1", 1044.71, 2600], ["TopMetal1", 1044.71, 2800], ["TopMetal1", 1044.71, 3000], ["TopMetal1", 1175.62, 200],
    ["TopMetal1", 1175.62, 400], ["TopMetal1", 1175.62, 600], ["TopMetal1", 1175.62, 800], ["TopMetal1", 1175.62, 1000],
    ["TopMetal1", 1175.62, 1200], ["TopMetal1", 1175.62, 1400], ["TopMetal1", 1175.62, 1600], ["TopMetal1", 1175.62, 1800],
    ["TopMetal1", 1175.62, 2000], ["TopMetal1", 1175.62, 2200], ["TopMetal1", 1175.62, 2400], ["TopMetal1", 1175.62, 2600],
    ["TopMetal1", 1175.62, 2800], ["TopMetal1", 1175.62, 3000], ["TopMetal1", 1306.53, 200], ["TopMetal1", 1306.53, 400],
    ["TopMetal1", 1306.53, 600], ["TopMetal1", 1306.53, 800], ["TopMetal1", 1306.53, 1000], ["TopMetal1", 1306.53, 1200],
    ["TopMetal1", 1306.53, 1400], ["TopMetal1", 1306.53, 1600], ["TopMetal1", 1306.53, 1800], ["TopMetal1", 1306.53, 2000],
    ["TopMetal1", 1306.53, 2200], ["TopMetal1", 1306.53, 2400], ["TopMetal1", 1306.53, 2600], ["TopMetal1", 1306.53, 2800],
    ["TopMetal1", 1306.53, 3000], ["TopMetal1", 1437.45, 200], ["TopMetal1", 1437.45, 400], ["TopMetal1", 1437.45, 600],
    ["TopMetal1", 1437.45, 800], ["TopMetal1", 1437.45, 1000], ["TopMetal1", 1437.45, 1200], ["TopMetal1", 1437.45, 1400],
    ["TopMetal1", 1437.45, 1600], ["TopMetal1", 1437.45, 1800], ["TopMetal1", 1437.45, 2000], ["TopMetal1", 1437.45, 2200],
    ["TopMetal1", 1437.45, 2400], ["TopMetal1", 1437.45, 2600], ["TopMetal1", 1437.45, 2800], ["TopMetal1", 1437.45, 3000],
    ["TopMetal1", 1569.05, 200], ["TopMetal1", 1569.05, 400], ["TopMetal1", 1569.05, 600], ["TopMetal1", 1569.05, 800],
    ["TopMetal1", 1569.05, 1000], ["TopMetal1", 1569.05, 1200], ["TopMetal1", 1569.05, 1400], ["TopMetal1", 1569.05, 1600],
    ["TopMetal1", 1569.05, 1800], ["TopMetal1", 1569.05, 2000], ["TopMetal1", 1569.05, 2200], ["TopMetal1", 1569.05, 2400],
    ["TopMetal1", 1569.05, 2600], ["TopMetal1", 1569.05, 2800], ["TopMetal1", 1569.05, 3000], ["TopMetal1", 1700.65, 200],
    ["TopMetal1", 1700.65, 400], ["TopMetal1", 1700.65, 600], ["TopMetal1", 1700.65, 800], ["TopMetal1", 1700.65, 1000],
    ["TopMetal1", 1700.65, 1200], ["TopMetal1", 1700.65, 1400], ["TopMetal1", 1700.65, 1600], ["TopMetal1", 1700.65, 1800],
    ["TopMetal1", 1700.65, 2000], ["TopMetal1", 1700.65, 2200], ["TopMetal1", 1700.65, 2400], ["TopMetal1", 1700.65, 2600],
    ["TopMetal1", 1700.65, 2800], ["TopMetal1", 1700.65, 3000], ["TopMetal1", 1832.25, 200], ["TopMetal1", 1832.25, 400],
    ["TopMetal1", 1832.25, 600], ["TopMetal1", 1832.25, 800], ["TopMetal1", 1832.25, 1000], ["TopMetal1", 1832.25, 1200],
    ["TopMetal1", 1832.25, 1400], ["TopMetal1", 1832.25, 1600], ["TopMetal1", 1832.25, 1800], ["TopMetal1", 1832.25, 2000],
    ["TopMetal1", 1832.25, 2200], ["TopMetal1", 1832.25, 2400], ["TopMetal1", 1832.25, 2600], ["TopMetal1", 1832.25, 2800],
    ["TopMetal1", 1832.25, 3000], ["TopMetal1", 1963.84, 200], ["TopMetal1", 1963.84, 400], ["TopMetal1", 1963.84, 600],
    ["TopMetal1", 1963.84, 800], ["TopMetal1", 1963.84, 1000], ["TopMetal1", 1963.84, 1200], ["TopMetal1", 1963.84, 1400],
    ["TopMetal1", 1963.84, 1600], ["TopMetal1", 1963.84, 1800], ["TopMetal1", 1963.84, 2000], ["TopMetal1", 1963.84, 2200],
    ["TopMetal1", 1963.84, 2400], ["TopMetal1", 1963.84, 2600], ["TopMetal1", 1963.84, 2800], ["TopMetal1", 1963.84, 3000],
    ["TopMetal1", 2095.44, 200], ["TopMetal1", 2095.44, 400], ["TopMetal1", 2095.44, 600], ["TopMetal1", 2095.44, 800],
    ["TopMetal1", 2095.44, 1000], ["TopMetal1", 2095.44, 1200], ["TopMetal1", 2095.44, 1400], ["TopMetal1", 2095.44, 1600],
    ["TopMetal1", 2095.44, 1800], ["TopMetal1", 2095.44, 2000], ["TopMetal1", 2095.44, 2200], ["TopMetal1", 2095.44, 2400],
    ["TopMetal1", 2095.44, 2600], ["TopMetal1", 2095.44, 2800], ["TopMetal1", 2095.44, 3000], ["TopMetal1", 2227.04, 200],
    ["TopMetal1", 2227.04, 400], ["TopMetal1", 2227.04, 600], ["TopMetal1", 2227.04, 800], ["TopMetal1", 2227.04, 1000],
    ["TopMetal1", 2227.04, 1200], ["TopMetal1", 2227.04, 1400], ["TopMetal1", 2227.04, 1600], ["TopMetal1", 2227.04, 1800],
    ["TopMetal1", 2227.04, 2000], ["TopMetal1", 2227.04, 2200], ["TopMetal1", 2227.04, 2400], ["TopMetal1", 2227.04, 2600],
    ["TopMetal1", 2227.04, 2800], ["TopMetal1", 2227.04, 3000],
]
