.. ===========================================================================
.. index.rst : documents of Oskaloosa-SDU
.. ===========================================================================

###############################
Oskaloosa-SDU documentation
###############################

Oskaloosa-SDU is the stub unpacker and deskew core of a track-trigger back-end
ASIC, built on ASAP7 as eight hardened partitions ``sdu_part`` and a top
``sdu_top``. Its documents are listed below.

==================================== ====================================================
Document                             Content
==================================== ====================================================
Oskaloosa-SDU specification          units, formats, clocks, floorplan, budgets and
                                     sizing
Oskaloosa-SDU interface datasheet    ports, registers, resets and the behaviour seen at
                                     them
Oskaloosa-SDU integration notes      what chip integration provides and receives
Oskaloosa-SDU design review          findings of the design review and the runs that
                                     cover them
Oskaloosa-SDU protocol models        model checks of the ordering protocol
==================================== ====================================================
