# =============================================================================
# nlsolver_released.toml : unread inputs and feed points of three lanes
# =============================================================================

# Revisions A and B and the 150 MHz grade share the released outline and
# three lanes

# Unread inputs ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
          "cfg_addr[0]", "cfg_addr[1]", "lin_data[72]", "lin_data[73]", "lin_data[74]", "lin_data[75]",
          "lin_data[76]", "lin_data[77]", "lin_data[78]", "lin_data[79]", "lin_data[80]", "lin_data[81]",
          "lin_data[82]", "lin_data[83]", "lin_data[84]", "lin_data[85]", "lin_data[86]", "lin_data[87]",
          "lin_data[88]", "lin_data[89]", "lin_data[90]", "lin_data[91]", "lin_data[92]", "lin_data[93]",
          "lin_data[94]", "lin_data[95]"
]
reason = "cfg_addr is a byte address whose two low bits the word-wide register port ignores, and the fourth 24-bit slot of each link-in beat has no lane to read it with three lanes"

# Power ------------------------------------------------------------------------

[power]
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# stripes: VDD straps from 120 um and VSS straps from 20 um, each net every
# 200 um up the block
sources.VDD = [
  ["TopMetal1",   67.88,  120.0], ["TopMetal1",  143.48,  120.0], ["TopMetal1",  219.08,  120.0], ["TopMetal1",  294.68,  120.0], ["TopMetal1",  370.28,  120.0], ["TopMetal1",  445.88,  120.0],
  ["TopMetal1",  521.48,  120.0], ["TopMetal1",  597.08,  120.0], ["TopMetal1",  672.68,  120.0], ["TopMetal1",  748.28,  120.0], ["TopMetal1",  823.88,  120.0], ["TopMetal1",  899.48,  120.0],
  ["TopMetal1",  975.08,  120.0], ["TopMetal1", 1050.68,  120.0], ["TopMetal1", 1126.28,  120.0], ["TopMetal1", 1201.88,  120.0], ["TopMetal1", 1277.48,  120.0], ["TopMetal1", 1353.08,  120.0],
  ["TopMetal1", 1428.68,  120.0], ["TopMetal1", 1504.28,  120.0], ["TopMetal1", 1579.88,  120.0], ["TopMetal1", 1655.48,  120.0], ["TopMetal1", 1731.08,  120.0], ["TopMetal1", 1806.68,  120.0],
  ["TopMetal1", 1882.28,  120.0], ["TopMetal1", 1957.88,  120.0], ["TopMetal1", 2033.48,  120.0], ["TopMetal1",   67.88,  320.0], ["TopMetal1",  143.48,  320.0], ["TopMetal1",  219.08,  320.0],
  ["TopMetal1",  294.68,  320.0], ["TopMetal1",  370.28,  320.0], ["TopMetal1",  445.88,  320.0], ["TopMetal1",  521.48,  320.0], ["TopMetal1",  597.08,  320.0], ["TopMetal1",  672.68,  320.0],
  ["TopMetal1",  748.28,  320.0], ["TopMetal1",  823.88,  320.0], ["TopMetal1",  899.48,  320.0], ["TopMetal1",  975.08,  320.0], ["TopMetal1", 1050.68,  320.0], ["TopMetal1", 1126.28,  320.0],
  ["TopMetal1", 1201.88,  320.0], ["TopMetal1", 1277.48,  320.0], ["TopMetal1", 1353.08,  320.0], ["TopMetal1", 1428.68,  320.0], ["TopMetal1", 1504.28,  320.0], ["TopMetal1", 1579.88,  320.0],
  ["TopMetal1", 1655.48,  320.0], ["TopMetal1", 1731.08,  320.0], ["TopMetal1", 1806.68,  320.0], ["TopMetal1", 1882.28,  320.0], ["TopMetal1", 1957.88,  320.0], ["TopMetal1", 2033.48,  320.0],
  ["TopMetal1",   67.88,  520.0], ["TopMetal1",  143.48,  520.0], ["TopMetal1",  219.08,  520.0], ["TopMetal1",  294.68,  520.0], ["TopMetal1",  370.28,  520.0], ["TopMetal1",  445.88,  520.0],
  ["TopMetal1",  521.48,  520.0], ["TopMetal1",  597.08,  520.0], ["TopMetal1",  672.68,  520.0], ["TopMetal1",  748.28,  520.0], ["TopMetal1",  823.88,  520.0], ["TopMetal1",  899.48,  520.0],
  ["TopMetal1",  975.08,  520.0], ["TopMetal1", 1050.68,  520.0], ["TopMetal1", 1126.28,  520.0], ["TopMetal1", 1201.88,  520.0], ["TopMetal1", 1277.48,  520.0], ["TopMetal1", 1353.08,  520.0],
  ["TopMetal1", 1428.68,  520.0], ["TopMetal1", 1504.28,  520.0], ["TopMetal1", 1579.88,  520.0], ["TopMetal1", 1655.48,  520.0], ["TopMetal1", 1731.08,  520.0], ["TopMetal1", 1806.68,  520.0],
  ["TopMetal1", 1882.28,  520.0], ["TopMetal1", 1957.88,  520.0], ["TopMetal1", 2033.48,  520.0], ["TopMetal1",   67.88,  720.0], ["TopMetal1",  143.48,  720.0], ["TopMetal1",  219.08,  720.0],
  ["TopMetal1",  294.68,  720.0], ["TopMetal1",  370.28,  720.0], ["TopMetal1",  445.88,  720.0], ["TopMetal1",  521.48,  720.0], ["TopMetal1",  597.08,  720.0], ["TopMetal1",  672.68,  720.0],
  ["TopMetal1",  748.28,  720.0], ["TopMetal1",  823.88,  720.0], ["TopMetal1",  899.48,  720.0], ["TopMetal1",  975.08,  720.0], ["TopMetal1", 1050.68,  720.0], ["TopMetal1", 1126.28,  720.0],
  ["TopMetal1", 1201.88,  720.0], ["TopMetal1", 1277.48,  720.0], ["TopMetal1", 1353.08,  720.0], ["TopMetal1", 1428.68,  720.0], ["TopMetal1", 1504.28,  720.0], ["TopMetal1", 1579.88,  720.0],
  ["TopMetal1", 1655.48,  720.0], ["TopMetal1", 1731.08,  720.0], ["TopMetal1", 1806.68,  720.0], ["TopMetal1", 1882.28,  720.0], ["TopMetal1", 1957.88,  720.0], ["TopMetal1", 2033.48,  720.0],
  ["TopMetal1",   67.88,  920.0], ["TopMetal1",  143.48,  920.0], ["TopMetal1",  219.08,  920.0], ["TopMetal1",  294.68,  920.0], ["TopMetal1",  370.28,  920.0], ["TopMetal1",  445.88,  920.0],
  ["TopMetal1",  521.48,  920.0], ["TopMetal1",  597.08,  920.0], ["TopMetal1",  672.68,  920.0], ["TopMetal1",  748.28,  920.0], ["TopMetal1",  823.88,  920.0], ["TopMetal1",  899.48,  920.0],
  ["TopMetal1",  975.08,  920.0], ["TopMetal1", 1050.68,  920.0], ["TopMetal1", 1126.28,  920.0], ["TopMetal1", 1201.88,  920.0], ["TopMetal1", 1277.48,  920.0], ["TopMetal1", 1353.08,  920.0],
  ["TopMetal1", 1428.68,  920.0], ["TopMetal1", 1504.28,  920.0], ["TopMetal1", 1579.88,  920.0], ["TopMetal1", 1655.48,  920.0], ["TopMetal1", 1731.08,  920.0], ["TopMetal1", 1806.68,  920.0],
  ["TopMetal1", 1882.28,  920.0], ["TopMetal1", 1957.88,  920.0], ["TopMetal1", 2033.48,  920.0]
]
sources.VSS = [
  ["TopMetal1",   30.08,   20.0], ["TopMetal1",  105.68,   20.0], ["TopMetal1",  181.28,   20.0], ["TopMetal1",  256.88,   20.0], ["TopMetal1",  332.48,   20.0], ["TopMetal1",  408.08,   20.0],
  ["TopMetal1",  483.68,   20.0], ["TopMetal1",  559.28,   20.0], ["TopMetal1",  634.88,   20.0], ["TopMetal1",  710.48,   20.0], ["TopMetal1",  786.08,   20.0], ["TopMetal1",  861.68,   20.0],
  ["TopMetal1",  937.28,   20.0], ["TopMetal1", 1012.88,   20.0], ["TopMetal1", 1088.48,   20.0], ["TopMetal1", 1164.08,   20.0], ["TopMetal1", 1239.68,   20.0], ["TopMetal1", 1315.28,   20.0],
  ["TopMetal1", 1390.88,   20.0], ["TopMetal1", 1466.48,   20.0], ["TopMetal1", 1542.08,   20.0], ["TopMetal1", 1617.68,   20.0], ["TopMetal1", 1693.28,   20.0], ["TopMetal1", 1768.88,   20.0],
  ["TopMetal1", 1844.48,   20.0], ["TopMetal1", 1920.08,   20.0], ["TopMetal1", 1995.68,   20.0], ["TopMetal1",   30.08,  220.0], ["TopMetal1",  105.68,  220.0], ["TopMetal1",  181.28,  220.0],
  ["TopMetal1",  256.88,  220.0], ["TopMetal1",  332.48,  220.0], ["TopMetal1",  408.08,  220.0], ["TopMetal1",  483.68,  220.0], ["TopMetal1",  559.28,  220.0], ["TopMetal1",  634.88,  220.0],
  ["TopMetal1",  710.48,  220.0], ["TopMetal1",  786.08,  220.0], ["TopMetal1",  861.68,  220.0], ["TopMetal1",  937.28,  220.0], ["TopMetal1", 1012.88,  220.0], ["TopMetal1", 1088.48,  220.0],
  ["TopMetal1", 1164.08,  220.0], ["TopMetal1", 1239.68,  220.0], ["TopMetal1", 1315.28,  220.0], ["TopMetal1", 1390.88,  220.0], ["TopMetal1", 1466.48,  220.0], ["TopMetal1", 1542.08,  220.0],
  ["TopMetal1", 1617.68,  220.0], ["TopMetal1", 1693.28,  220.0], ["TopMetal1", 1768.88,  220.0], ["TopMetal1", 1844.48,  220.0], ["TopMetal1", 1920.08,  220.0], ["TopMetal1", 1995.68,  220.0],
  ["TopMetal1",   30.08,  420.0], ["TopMetal1",  105.68,  420.0], ["TopMetal1",  181.28,  420.0], ["TopMetal1",  256.88,  420.0], ["TopMetal1",  332.48,  420.0], ["TopMetal1",  408.08,  420.0],
  ["TopMetal1",  483.68,  420.0], ["TopMetal1",  559.28,  420.0], ["TopMetal1",  634.88,  420.0], ["TopMetal1",  710.48,  420.0], ["TopMetal1",  786.08,  420.0], ["TopMetal1",  861.68,  420.0],
  ["TopMetal1",  937.28,  420.0], ["TopMetal1", 1012.88,  420.0], ["TopMetal1", 1088.48,  420.0], ["TopMetal1", 1164.08,  420.0], ["TopMetal1", 1239.68,  420.0], ["TopMetal1", 1315.28,  420.0],
  ["TopMetal1", 1390.88,  420.0], ["TopMetal1", 1466.48,  420.0], ["TopMetal1", 1542.08,  420.0], ["TopMetal1", 1617.68,  420.0], ["TopMetal1", 1693.28,  420.0], ["TopMetal1", 1768.88,  420.0],
  ["TopMetal1", 1844.48,  420.0], ["TopMetal1", 1920.08,  420.0], ["TopMetal1", 1995.68,  420.0], ["TopMetal1",   30.08,  620.0], ["TopMetal1",  105.68,  620.0], ["TopMetal1",  181.28,  620.0],
  ["TopMetal1",  256.88,  620.0], ["TopMetal1",  332.48,  620.0], ["TopMetal1",  408.08,  620.0], ["TopMetal1",  483.68,  620.0], ["TopMetal1",  559.28,  620.0], ["TopMetal1",  634.88,  620.0],
  ["TopMetal1",  710.48,  620.0], ["TopMetal1",  786.08,  620.0], ["TopMetal1",  861.68,  620.0], ["TopMetal1",  937.28,  620.0], ["TopMetal1", 1012.88,  620.0], ["TopMetal1", 1088.48,  620.0],
  ["TopMetal1", 1164.08,  620.0], ["TopMetal1", 1239.68,  620.0], ["TopMetal1", 1315.28,  620.0], ["TopMetal1", 1390.88,  620.0], ["TopMetal1", 1466.48,  620.0], ["TopMetal1", 1542.08,  620.0],
  ["TopMetal1", 1617.68,  620.0], ["TopMetal1", 1693.28,  620.0], ["TopMetal1", 1768.88,  620.0], ["TopMetal1", 1844.48,  620.0], ["TopMetal1", 1920.08,  620.0], ["TopMetal1", 1995.68,  620.0],
  ["TopMetal1",   30.08,  820.0], ["TopMetal1",  105.68,  820.0], ["TopMetal1",  181.28,  820.0], ["TopMetal1",  256.88,  820.0], ["TopMetal1",  332.48,  820.0], ["TopMetal1",  408.08,  820.0],
  ["TopMetal1",  483.68,  820.0], ["TopMetal1",  559.28,  820.0], ["TopMetal1",  634.88,  820.0], ["TopMetal1",  710.48,  820.0], ["TopMetal1",  786.08,  820.0], ["TopMetal1",  861.68,  820.0],
  ["TopMetal1",  937.28,  820.0], ["TopMetal1", 1012.88,  820.0], ["TopMetal1", 1088.48,  820.0], ["TopMetal1", 1164.08,  820.0], ["TopMetal1", 1239.68,  820.0], ["TopMetal1", 1315.28,  820.0],
  ["TopMetal1", 1390.88,  820.0], ["TopMetal1", 1466.48,  820.0], ["TopMetal1", 1542.08,  820.0], ["TopMetal1", 1617.68,  820.0], ["TopMetal1", 1693.28,  820.0], ["TopMetal1", 1768.88,  820.0],
  ["TopMetal1", 1844.48,  820.0], ["TopMetal1", 1920.08,  820.0], ["TopMetal1", 1995.68,  820.0], ["TopMetal1",   30.08, 1020.0], ["TopMetal1",  105.68, 1020.0], ["TopMetal1",  181.28, 1020.0],
  ["TopMetal1",  256.88, 1020.0], ["TopMetal1",  332.48, 1020.0], ["TopMetal1",  408.08, 1020.0], ["TopMetal1",  483.68, 1020.0], ["TopMetal1",  559.28, 1020.0], ["TopMetal1",  634.88, 1020.0],
  ["TopMetal1",  710.48, 1020.0], ["TopMetal1",  786.08, 1020.0], ["TopMetal1",  861.68, 1020.0], ["TopMetal1",  937.28, 1020.0], ["TopMetal1", 1012.88, 1020.0], ["TopMetal1", 1088.48, 1020.0],
  ["TopMetal1", 1164.08, 1020.0], ["TopMetal1", 1239.68, 1020.0], ["TopMetal1", 1315.28, 1020.0], ["TopMetal1", 1390.88, 1020.0], ["TopMetal1", 1466.48, 1020.0], ["TopMetal1", 1542.08, 1020.0],
  ["TopMetal1", 1617.68, 1020.0], ["TopMetal1", 1693.28, 1020.0], ["TopMetal1", 1768.88, 1020.0], ["TopMetal1", 1844.48, 1020.0], ["TopMetal1", 1920.08, 1020.0], ["TopMetal1", 1995.68, 1020.0]
]
