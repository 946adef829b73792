==============
TITLIS-IQC runs
==============

Every run of the flow that decided something is listed below, with its
record beside this file. Slack is at the slow corner (SS) for setup and the
fast corner (FF) for hold, with 5% OCV and the specification's uncertainty,
as the flow's own timing report gives it. Area is the standard-cell area of
the placed design without taps and fill.

=====  ==========  =====  =========  ========  ========  ========  =====  ============  ======================
Run    Commit      NTAPS  Stage      WNS (ps)  TNS (ps)  Hold      Over-  Placed cells  Note
                                                         (ps)      flow
=====  ==========  =====  =========  ========  ========  ========  =====  ============  ======================
r01    f7b1193     5      placement  −25.2     −63.2     −6.6      n/a    76,699        first full synthesis
r02    d3f69a0     4      placement  −30.2     −189.8    −4.7      n/a    74,132        NTAPS 4
=====  ==========  =====  =========  ========  ========  ========  =====  ============  ======================

No run has reached routing yet, so there is no DRC count.
