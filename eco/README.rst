.. ----------------------------------------------------------------------------
.. README.rst    ECOs of earlier releases
.. ----------------------------------------------------------------------------

==========================
Koel-REC ECOs of Releases
==========================

1. Contents
===========

Two releases changed a routed layout by ECO, and later layouts took both
changes into the RTL. Their scripts, patches, make includes and sign-off
configurations are kept here, each file at its path in the release commit
below the release's folder. They are no input of the build, the checks or
CI, and they run only from a checkout of their release commit, which holds
them at those paths. The ECOs are given in the following table.

.. table:: ECOs of earlier releases

   ===============  ===========  ================================================
   Folder           Runs at      Change
   ===============  ===========  ================================================
   ``release_1_2``  ``f313c57``  ``LOST`` flag as a functional ECO on release
                                 1.1's routed database (``make eco1-final``)
   ``release_1_4``  ``c150533``  ``CLIPPED`` and ``ID`` 0x4B520002 in metal alone
                                 on release 1.3's layout with its spare cells
                                 (``make eco2-final``)
   ===============  ===========  ================================================

The commands, times and sign-off of each are given in the Koel-REC Release
History, in the release's section, and its runs in its build record.
