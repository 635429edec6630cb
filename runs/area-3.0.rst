area-3.0: the first synthesis at four lanes, unit by unit
=========================================================

The RTL at ``LANES`` = 4 was synthesized with every module kept, with the flow's synthesis script and settings
(``make area`` at commit 6ccecdd, whose RTL equals the frozen RTL of cf66dc6), and the same script was run at three
lanes on the same sources for release 2.0's figures. ``scripts/area_table.py`` summed each unit's subtree, with the
registers also counted at their scan twins' area (sg13g2_dfrbp_1 52.62 to sg13g2_sdfrbp_1 68.95 um2,
sg13g2_dfrbp_2 54.43 to sg13g2_sdfrbp_2 72.58 um2 and sg13g2_dfrbpq_1 48.99 to sg13g2_sdfrbpq_1 63.50 um2, from the
slow Liberty). The three-lane totals equal area-1's figures after the levers (90,790 cells, 1,294,975 um2), so
release 2.0's synthesis is reproduced. Macros are left out.

Standard cells at synthesis, three lanes (release 2.0) and four lanes (release 3.0):

==========================  ========  ========  ==========  ==========  =======  =======  =========
unit                        cells 3   cells 4   um2 3       um2 4       regs 3   regs 4   um2 diff 
==========================  ========  ========  ==========  ==========  =======  =======  =========
``rake_power_iter``         38,357    38,135    504,195     502,661     3,575    3,599    -1,534   
``rake_covariance``         18,680    19,253    276,353     286,304     2,619    2,763    9,951    
``rake_lane`` (all lanes)   12,523    16,630    182,586     242,625     1,581    2,108    60,039   
``rake_combiner``           14,048    14,267    219,126     225,943     2,286    2,398    6,817    
``rake_regs``               3,100     3,844     46,979      58,521      478      599      11,542   
``rake_accumulator``        2,664     2,969     43,080      47,195      424      425      4,115    
``rake_finger_table``       459       575       7,118       8,149       74       76       1,031    
``rake_ahb_slave``          341       339       6,444       6,387       88       88       -57      
``rake_sample_writer``      237       238       5,963       5,970       96       96       7        
others                      381       485       3,132       3,915       4        4        783      
total                       90,790    96,735    1,294,975   1,387,669   11,225   12,156   92,694   
==========================  ========  ========  ==========  ==========  =======  =======  =========

With registers at their scan twins' area the totals are 1,457,908 um2 and 1,564,116 um2. The flat synthesis that
the flow places gives 96,921 cells and 12,156 registers at four lanes (place-3.0), against 90,393 and 11,225.

The fourth lane adds 60,039 um2 and 527 registers, one lane's worth (a lane is 60,656 um2 at four lanes and
60,862 um2 at three). The other units grow with the finger count: the register block by 121 registers
(the per-finger state of 24 more fingers), the covariance unit by 144 and the
combiner by 112, whose per-finger flags and event line depend on the lane count (specification, section
Release 3.0, Combiner event line), and the finger table by two. The power
iteration does not depend on the lane count, and its 1,534 um2 less is synthesis' variation. In all the
standard-cell area grows 7.2% and the cell count 6.5%.

Not run: the same table with the lanes kept apart, and a synthesis at five lanes.
