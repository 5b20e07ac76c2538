#!/bin/bash
pid=$1; lim_kb=$((${LIM_GB:-30}*1024*1024))
while kill -0 $pid 2>/dev/null; do
  rss=$(awk '/VmRSS/{print $2}' /proc/$pid/status 2>/dev/null)
  echo "$(date +%H:%M:%S) rss_kb=$rss" >> /var/cache/trials/mem047/rss.log
  if [ -n "$rss" ] && [ $rss -gt $lim_kb ]; then echo "killed over limit" >> /var/cache/trials/mem047/rss.log; kill $pid; fi
  sleep 20
done
