Pinout
======

The chip has 60 pads in the kit's I/O cells, 80 um wide with 70 um bond
pads. Each edge is listed in the order the pads are placed: the west and east
edges from south to north, the south and north edges from west to east.
Every pad instance is named ``u_pad_`` followed by the name in the table.

Input pads are ``sg13g2_IOPadIn``, output pads ``sg13g2_IOPadOut16mA``, the
monitor pads ``sg13g2_IOPadAnalog``, and the supply pads ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

West edge (ADC port)
--------------------

== ============ =======
#  Name         Type
== ============ =======
1  ``vss_w0``   VSS
2  ``vdd_w0``   VDD
3  ``iovss_w``  IOVSS
4  ``adc_sdz``  input
5  ``adc_sdy``  input
6  ``adc_sck``  input
7  ``adc_sdx``  input
8  ``adc_fs``   input
9  ``iovdd_w``  IOVDD
10 ``vdd_w1``   VDD
11 ``vss_w1``   VSS
== ============ =======

South edge (clock, reset and test)
----------------------------------

== ============== =======
#  Name           Type
== ============== =======
1  ``vdd_s0``     VDD
2  ``vss_s0``     VSS
3  ``scan_in0``   input
4  ``scan_in1``   input
5  ``scan_in2``   input
6  ``scan_in3``   input
7  ``test_mode``  input
8  ``scan_en``    input
9  ``clk``        input
10 ``rst_n``      input
11 ``bist_en``    input
12 ``scan_out0``  output
13 ``scan_out1``  output
14 ``scan_out2``  output
15 ``scan_out3``  output
16 ``vss_s1``     VSS
17 ``vdd_s1``     VDD
== ============== =======

East edge (output port and SPI)
-------------------------------

== =============== =======
#  Name            Type
== =============== =======
1  ``vss_e``       VSS
2  ``iovss_e``     IOVSS
3  ``out_data0``   output
4  ``out_data1``   output
5  ``out_data2``   output
6  ``out_data3``   output
7  ``out_data4``   output
8  ``out_data5``   output
9  ``out_data6``   output
10 ``out_data7``   output
11 ``out_valid``   output
12 ``out_clk``     output
13 ``iovdd_e``     IOVDD
14 ``vdd_e``       VDD
15 ``spi_miso``    output
16 ``spi_mosi``    input
17 ``spi_cs_n``    input
18 ``spi_sck``     input
== =============== =======

North edge (I/O supply and monitor)
-----------------------------------

== ============= ========
#  Name          Type
== ============= ========
1  ``iovdd_n0``  IOVDD
2  ``iovss_n0``  IOVSS
3  ``vdd_n``     VDD
4  ``vss_n``     VSS
5  ``iovdd_n1``  IOVDD
6  ``iovss_n1``  IOVSS
7  ``iovdd_n2``  IOVDD
8  ``iovss_n2``  IOVSS
9  ``iovdd_n3``  IOVDD
10 ``iovss_n3``  IOVSS
11 ``iovdd_n4``  IOVDD
12 ``iovss_n4``  IOVSS
13 ``mon_pm``    analog
14 ``mon_td``    analog
== ============= ========

Adjacent supply pads get an I/O filler between them. The two monitor pads
sit at the east end of the north edge, beside the keep-out that holds the
process monitor and temperature diode.

Pad positions
-------------

The table below gives every pad as the layout places it, with its instance,
cell, net and the centre of its bond pad in die coordinates, with the origin
at the lower-left corner of the die. It is generated from the final database
by ``make pinout`` (``scripts/pinout.py``), which reads ``6_final.odb``
unless ``PINOUT_ODB`` names another database. The script stops without
writing the table if the layout holds other than 60 pads, if a pad's name
disagrees with its cell or net, or if the core supply pads are not placed as
follows.

======= ======= ======= ======= =======
Rail    West    South   East    North
======= ======= ======= ======= =======
VDD     2       2       1       1
VSS     2       2       1       1
======= ======= ======= ======= =======

``scripts/pinout.py DATABASE --self-test`` checks the database as it is and
then with ``u_pad_vdd_n`` and ``u_pad_spi_sck`` swapped, once in place and
once in name, and passes only if both swaps are refused.

.. include:: pinout_table.rst
